# CLOCK WIRES
# The tree's wires are routed on M5 and above, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# LANE REGIONS
# The regions have placed the lanes' cells. Kept, they would hold the tree's buffers and the repair's new cells
# out of the lane slices, up to 160 um from the registers that they drive.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# RAM CLOCK PINS
# The tree builder would give the RAMs a tree of their own, clocked far ahead of the registers. Each RAM's
# clock comes from a clock gate beside it, so the gate's clock pin leaves the clock net while the trees are
# built and joins the register trees after.
set ::ram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "RAM clocks: the clock of [$inst getName] does not come from a clock gate"
  }
  set pin [[$gate getInst] findITerm CLK]
  lappend ::ram_clocks [list [[$gate getInst] getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "RAM clocks: [llength $::ram_clocks] RAM clock gates held out of the trees"
