source [file join [file dirname [info script]] geometry.tcl]

# LANE REGIONS
# The cells of each lane are held in its slice. The regions are inclusive, but placement also keeps every cell
# outside a region out of it, so each slice holds its own lane's cells alone.
set block [ord::get_db_block]
lassign [acq_core] xl yl xh yh
for {set lane 0} {$lane < $::acq_lane_count} {incr lane} {
  lassign [acq_slice_span $lane] west east
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [acq_dbu $west] [acq_dbu $yl] [acq_dbu $east] [acq_dbu $yh]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_lane$lane.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "Region lane%d: x %.2f to %.2f um, %d cells" $lane $west $east $members]
}

# DETECTION REGION
# Detection reads every lane's summary and sends each lane its best tap, so placement draws it to the lanes'
# peak finders at the height of the capture RAMs, and its buses then cross the RAMs on M6 alone. Its region lies
# just below the RAM row, under the middle RAM pair from the middle of one inner channel to that of the other.
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match "u_detect.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend members $inst
    set area [expr {$area + [acq_microns [[$inst getMaster] getWidth]] * [acq_microns [[$inst getMaster] getHeight]]}]
  }
}
lassign [lindex [acq_north_row] 1] west east
set west [acq_snap $west $::acq_site]
set east [acq_snap $east $::acq_site]
set ram_bottom $yh
foreach inst [acq_capture_rams] {
  set ram_bottom [expr {min($ram_bottom, [acq_microns [[$inst getBBox] yMin]])}]
}
set top [expr {$yl + [acq_snap [expr {$ram_bottom - $::acq_halo - $yl}] $::acq_row]}]

# Its rows hold its cells, scan flops included, at the block's own utilization, which leaves room for repair. A larger
# region takes those rows from the other units of the column, which then no longer fit.
set rows [expr {int(ceil($area / $::acq_utilization / ($east - $west) / $::acq_row - 1e-6))}]
set bottom [expr {$top - $rows * $::acq_row}]
set region [odb::dbRegion_create $block detect]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [acq_dbu $west] [acq_dbu $bottom] [acq_dbu $east] [acq_dbu $top]
foreach inst $members {
  $region addInst $inst
}
puts [format "Region detect: x %.2f to %.2f um, y %.2f to %.2f um, %d cells of %.1f um2" \
  $west $east $bottom $top [llength $members] $area]
