# PICTURE OF THE METAL-ONLY FIX
# The routed layout around the spare cells that the fix uses, with the wires of the nets that it changed, the
# cells on those nets and the RAMs, and no other cell or wire. PATCH_CELLS and PATCH_NETS name them; the area is
# the cells' bounding box with MARGIN_UM all round. The rest is removed in this session only, and nothing is
# written back.
if {[llength $::env(PATCH_CELLS)] == 0 || [llength $::env(PATCH_NETS)] == 0} {
  error "PATCH_CELLS and PATCH_NETS must name the fix's cells and nets"
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set xl {}
foreach name $::env(PATCH_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(DEF_FILE)"
  }
  set box [$inst getBBox]
  if {$xl eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
  } else {
    set xl [expr {min($xl, [$box xMin])}]
    set yl [expr {min($yl, [$box yMin])}]
    set xh [expr {max($xh, [$box xMax])}]
    set yh [expr {max($yh, [$box yMax])}]
  }
}
set kept {}
foreach name $::env(PATCH_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $name in $::env(DEF_FILE)"
  }
  dict set kept $name 1
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $kept [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set cells {}
foreach name [dict keys $kept] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set cells [[$iterm getInst] getName] 1
  }
}
set gone 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $cells [$inst getName]]} continue
  odb::dbInst_destroy $inst
  incr gone
}
puts "kept the wires of [dict size $kept] nets, removed those of $removed"
puts "kept [dict size $cells] cells on them and the RAMs, removed $gone cells"

set margin [expr {$::env(MARGIN_UM) * $dbu}]
set area [list [expr {($xl - $margin) / double($dbu)}] [expr {($yl - $margin) / double($dbu)}] \
  [expr {($xh + $margin) / double($dbu)}] [expr {($yh + $margin) / double($dbu)}]]
puts "area $area"
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(IMAGE_FILE)
