# FLOORPLAN GEOMETRY
# Sizes in microns
set ::acq_aspect 6.0
set ::acq_utilization 0.50
set ::acq_row 0.27
set ::acq_site 0.054
set ::acq_margin 2.16
set ::acq_halo 2.0
set ::acq_edge_channel 6.0
set ::acq_inner_channel 20.0
set ::acq_lane_count 8
set ::acq_pair_gap 0.024  ;# M4 spacing, since each RAM obstructs M4 to its edge

proc acq_microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc acq_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc acq_core {} {
  set core [[ord::get_db_block] getCoreArea]
  list [acq_microns [$core xMin]] [acq_microns [$core yMin]] [acq_microns [$core xMax]] [acq_microns [$core yMax]]
}

proc acq_die {} {
  set die [[ord::get_db_block] getDieArea]
  list [acq_microns [$die xMin]] [acq_microns [$die yMin]] [acq_microns [$die xMax]] [acq_microns [$die yMax]]
}

# Macro instances by master name, ordered by instance name.
proc acq_macros {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc acq_master_size {inst} {
  set master [$inst getMaster]
  list [acq_microns [$master getWidth]] [acq_microns [$master getHeight]]
}

# RAMs of the lanes and of the capture buffer, told apart by the lane's instance path.
proc acq_lane_rams {} {
  lmap inst [acq_macros fakeram_256x64] { if {![regexp {u_lane\d} [$inst getName]]} continue; set inst }
}

proc acq_capture_rams {} {
  lmap inst [acq_macros fakeram_256x64] { if {[regexp {u_lane\d} [$inst getName]]} continue; set inst }
}

# The centre column holds the north RAM row: RAM pairs back to back with pins facing the channels.
proc acq_centre_width {} {
  set width [expr {2 * $::acq_edge_channel + 2 * $::acq_inner_channel}]
  foreach inst [concat [acq_capture_rams] [acq_macros fakeram7_*]] {
    set width [expr {$width + [lindex [acq_master_size $inst] 0]}]
  }
  expr {max(120.0, $width)}
}

# West and east edges of the centre column and of each lane slice. Lanes 0 to 3 lie west of the centre.
proc acq_centre_span {} {
  lassign [acq_core] xl yl xh yh
  set centre [acq_centre_width]
  set middle [expr {($xl + $xh) / 2.0}]
  list [expr {$middle - $centre / 2.0}] [expr {$middle + $centre / 2.0}]
}

proc acq_slice_span {lane} {
  lassign [acq_core] xl yl xh yh
  lassign [acq_centre_span] centre_west centre_east
  set width [expr {($centre_west - $xl) / ($::acq_lane_count / 2)}]
  if {$lane < $::acq_lane_count / 2} {
    set west [expr {$xl + $lane * $width}]
  } else {
    set west [expr {$centre_east + ($lane - $::acq_lane_count / 2) * $width}]
  }
  list $west [expr {$west + $width}]
}

proc acq_snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# North RAM row, west to east: {instance x orientation}, and the centres of the two inner channels.
# Pairs stand back to back (R0 then MY), so every pin edge faces a channel. Positions are on the site grid, and
# the two RAMs of a pair stand at least the M4 spacing apart.
proc acq_north_row {} {
  lassign [acq_centre_span] x
  set x [expr {$x + $::acq_edge_channel}]
  set row [concat [acq_capture_rams] [acq_macros fakeram7_*]]
  set placed {}
  set channels {}
  set index 0
  foreach inst $row {
    set orient [expr {$index % 2 ? "MY" : "R0"}]
    set x [expr {ceil($x / $::acq_site - 1e-6) * $::acq_site}]
    lappend placed [list $inst $x $orient]
    set x [expr {$x + [lindex [acq_master_size $inst] 0]}]
    incr index
    if {$index % 2} {
      set x [expr {$x + $::acq_pair_gap}]
    }
    if {$index % 2 == 0 && $index < [llength $row]} {
      lappend channels [expr {$x + $::acq_inner_channel / 2.0}]
      set x [expr {$x + $::acq_inner_channel}]
    }
  }
  list $placed $channels
}
