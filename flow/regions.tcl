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
