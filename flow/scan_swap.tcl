# SCAN FLOPS
# Every flop with QN becomes the scan flop of the same drive and Vt. The scan inputs read the flop's own
# output until the chains are stitched, so no input floats. scan_en holds them on D in functional mode.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}
puts "Scan swap: $swapped flops"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "Scan swap: $left flops without scan (asynchronous reset or other kinds)"
