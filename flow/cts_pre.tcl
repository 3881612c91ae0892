# CLOCK WIRES
# The tree's wires are routed on M5 and above, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# REGIONS
# The regions have placed the cells of the lanes and of detection. Kept, they would hold the tree's buffers and
# the repair's new cells out of the lane slices, up to 160 um from the registers that they drive.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# RAM CLOCK GATES
# The tree builder would give the RAMs a tree of their own, clocked far ahead of the registers. Each RAM's
# clock comes from a clock gate, so the gate's clock pin leaves the clock net while the trees are built and
# joins the register trees after. The gate has no tree below it, so it is moved beside the RAM's clock pin and
# given the drive for the pin's 25 fF, which the smallest gate would take to over 300 ps of slew.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set ::ram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set ram_pin [$inst findITerm clk]
  set driver [[$ram_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "RAM clocks: the clock of [$inst getName] does not come from a clock gate"
  }
  set gate [$driver getInst]
  $gate swapMaster $gate_master

  set box [$ram_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ram_box [$inst getBBox]
  set width [[$gate getMaster] getWidth]
  if {$pin_x < ([$ram_box xMin] + [$ram_box xMax]) / 2} {
    set x [expr {[$ram_box xMin] - [acq_dbu $::acq_halo] - $width}]
  } else {
    set x [expr {[$ram_box xMax] + [acq_dbu $::acq_halo]}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED

  set pin [$gate findITerm CLK]
  lappend ::ram_clocks [list [$gate getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "RAM clocks: [llength $::ram_clocks] RAM clock gates beside their RAMs and held out of the trees"
