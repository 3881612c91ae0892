source [file join [file dirname [info script]] geometry.tcl]

# CLUSTER MIX
# Kind, cell, count and the tie that holds its inputs. Flops are of the block's scan kind at x2, which the kit
# update keeps, and every gate is LVT, so the ECO leaves each spare as it is.
set ::spare_mix {
  sdfh  SDFHx2_ASAP7_75t_L  2 low0
  inv1  INVx1_ASAP7_75t_L   2 low0
  inv3  INVx3_ASAP7_75t_L   1 low0
  buf2  BUFx2_ASAP7_75t_L   1 low0
  buf4  BUFx4_ASAP7_75t_L   1 low0
  nor2  NOR2x1_ASAP7_75t_L  2 low0
  nand2 NAND2x1_ASAP7_75t_L 2 high
  and2  AND2x2_ASAP7_75t_L  1 high
  ao21  AO21x1_ASAP7_75t_L  1 high
  ao22  AO22x1_ASAP7_75t_L  1 high
  oa21  OA21x2_ASAP7_75t_L  1 high
  or2   OR2x2_ASAP7_75t_L   1 low1
  xor2  XOR2x1_ASAP7_75t_L  1 low1
  xnor2 XNOR2x1_ASAP7_75t_L 1 low1
  aoi21 AOI21x1_ASAP7_75t_L 1 low1
  aoi22 AOI22x1_ASAP7_75t_L 1 low1
  oai21 OAI21x1_ASAP7_75t_L 1 low1
  oai22 OAI22x1_ASAP7_75t_L 1 low1
}

# Each tie drives at most 20 inputs.
set ::spare_ties {
  low0 TIELOx1_ASAP7_75t_L L
  low1 TIELOx1_ASAP7_75t_L L
  high TIEHIx1_ASAP7_75t_L H
}

# Largest Manhattan distance from a logic cell to a free spare flop, centre to centre
set ::spare_distance 50.0

# CLUSTER GRID
# Name, x and y of each cluster's top row. The cluster is centred on x, with its flops in that row, and the row is
# the highest one that starts at or below y. Each lane slice has three, in one
# column: two beside the lane RAM at a sixth and a half of the core's height, in the middle of the logic between
# the RAM's halo and the slice's inner edge, and one at five sixths over the middle of the slice. The centre
# column has a row of four at a sixth of the height, one under the descriptor RAM, and one at the mouth of each
# channel of the north RAM row, just below the RAMs' halo. An inner channel is 20 um wide and 42 um deep, so its
# mouth has two clusters 5 um from its middle, which keeps the cells at the channel's top within the distance.
proc spare_clusters {} {
  lassign [acq_core] xl yl xh yh
  set height [expr {$yh - $yl}]
  set clusters {}

  for {set lane 0} {$lane < $::acq_lane_count} {incr lane} {
    lassign [acq_slice_span $lane] west east
    set ram_width [lindex [acq_master_size [lindex [acq_lane_rams] 0]] 0]
    if {$lane < $::acq_lane_count / 2} {
      set logic [expr {($west + $ram_width + $::acq_halo + $east) / 2.0}]
    } else {
      set logic [expr {($west + $east - $ram_width - $::acq_halo) / 2.0}]
    }
    lappend clusters [list lane${lane}a $logic [expr {$yl + $height / 6.0}]]
    lappend clusters [list lane${lane}b $logic [expr {$yl + $height / 2.0}]]
    lappend clusters [list lane${lane}c [expr {($west + $east) / 2.0}] [expr {$yl + 5.0 * $height / 6.0}]]
  }

  lassign [acq_centre_span] centre_west centre_east
  set step [expr {($centre_east - $centre_west) / 4.0}]
  for {set index 0} {$index < 4} {incr index} {
    lappend clusters [list centre$index [expr {$centre_west + ($index + 0.5) * $step}] [expr {$yl + $height / 6.0}]]
  }

  set ram_bottom $yh
  foreach inst [acq_capture_rams] {
    set ram_bottom [expr {min($ram_bottom, [acq_microns [[$inst getBBox] yMin]])}]
  }
  set mouth [expr {$ram_bottom - $::acq_halo - $::acq_row}]
  lassign [acq_north_row] row channels
  lappend clusters [list mouth_west [expr {$centre_west + $::acq_edge_channel / 2.0 - $::acq_halo / 2.0}] $mouth]
  set index 0
  foreach channel $channels {
    lappend clusters [list mouth${index}w [expr {$channel - 5.0}] $mouth]
    lappend clusters [list mouth${index}e [expr {$channel + 5.0}] $mouth]
    incr index
  }
  lappend clusters [list mouth_east [expr {$centre_east - $::acq_edge_channel / 2.0 + $::acq_halo / 2.0}] $mouth]

  set descriptor [lindex [acq_macros fakeram7_*] 0]
  set box [$descriptor getBBox]
  lappend clusters [list descriptor [acq_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {($ram_bottom + [acq_microns [$box yMin]]) / 2.0}]]
  return $clusters
}
