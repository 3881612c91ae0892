source [file join [file dirname [info script]] geometry.tcl]

lassign [acq_core] xl yl xh yh

# NORTH RAM ROW
# Capture and descriptor RAMs stand flush with the top of the core, on the M4 track grid of their pins.
lassign [acq_north_row] row channels
foreach item $row {
  lassign $item inst x orient
  set height [lindex [acq_master_size $inst] 1]
  set y [acq_snap [expr {$yh - $height}] 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# LANE RAMS
# Each stands at the south edge of its slice, on the side away from the centre, with its pins facing the
# lane's logic: MY in the west half, R0 in the east half. The outer two are flush with the core's edges.
foreach inst [acq_lane_rams] {
  regexp {u_lane(\d+)} [$inst getName] -> lane
  lassign [acq_slice_span $lane] west east
  set width [lindex [acq_master_size $inst] 0]
  if {$lane < $::acq_lane_count / 2} {
    place_macro -macro_name [$inst getName] -location [list $west $yl] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$east - $width}] $yl] -orientation R0 -exact
  }
}

foreach inst [acq_macros fakeram*] {
  $inst setPlacementStatus FIRM
}
