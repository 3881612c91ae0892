source [file join [file dirname [info script]] geometry.tcl]

# Pins in interface order along an edge, a fixed pitch apart, on the layer's tracks
proc place_edge_pins {names layer edge start pitch} {
  lassign [acq_die] xl yl xh yh
  set placed {}
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $yh] }
      south { set location [list $position $yl] }
      west  { set location [list $xl $position] }
      east  { set location [list $xh $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed [list $name {*}$location]
    set position [expr {$position + $pitch}]
  }
  return $placed
}

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

set vertical_layer M5
set vertical_offset 0.012
set horizontal_layer M4
set horizontal_offset 0.012
set pitch 0.576

# NORTH: FRONT END
# The sample pins stand over the first channel of the capture RAM row, where the capture logic reaches its RAMs.
set north [concat fe_clk fe_rst_n sample_valid [bus sample_data 3]]
lassign [acq_north_row] row channels
set centre [lindex $channels 0]
set start [track [expr {$centre - $pitch * ([llength $north] - 1) / 2.0}] $vertical_offset 0.048]
set north_placed [place_edge_pins $north $vertical_layer north $start $pitch]

# SOUTH: RESULT STREAM AND TEST
# core_clk enters at the middle of the edge, and the result registers sit close to their pins.
set south [concat [bus scan_in 11] [lreverse [bus res_tdata 31]] res_tvalid res_tready core_clk core_rst_n \
  scan_en res_tlast [lreverse [lrange [bus res_tdata 63] 0 31]] [bus scan_out 11]]
lassign [acq_core] xl yl xh yh
set middle [expr {($xl + $xh) / 2.0}]
set clock_index [lsearch $south core_clk]
set start [track [expr {$middle - $pitch * $clock_index}] $vertical_offset 0.048]
set south_placed [place_edge_pins $south $vertical_layer south $start $pitch]

# WEST AND EAST: REGISTER RING
# Ring pins stand above the lane RAMs, level with the broadcast channel.
set lane_ram_height [lindex [acq_master_size [lindex [acq_lane_rams] 0]] 1]
set ring_height [expr {($yl + $lane_ram_height + $::acq_halo + $yh) / 2.0}]
set west [concat ring_clk ring_rst_n ring_in_frame [bus ring_in_data 7]]
set start [track [expr {$ring_height - $pitch * ([llength $west] - 1) / 2.0}] $horizontal_offset 0.048]
place_edge_pins $west $horizontal_layer west $start $pitch
set east [concat ring_out_frame [bus ring_out_data 7]]
set start [track [expr {$ring_height - $pitch * ([llength $east] - 1) / 2.0}] $horizontal_offset 0.048]
place_edge_pins $east $horizontal_layer east $start $pitch

# PIN ORDER
# Written for the neighbours: north and south pins from west to east, positions in microns.
set order [open $::env(REPORTS_DIR)/pin_order.txt w]
foreach {edge placed} [list north $north_placed south $south_placed] {
  foreach pin $placed {
    puts $order [format "%s %s %.3f %.3f" $edge {*}$pin]
  }
}
close $order
