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
# The tree builder would give the RAMs a tree of their own, clocked far ahead of the registers. Their clock
# pins leave the clock nets while the trees are built and join the register trees after.
set ::ram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::ram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "RAM clocks: [llength $::ram_clocks] clock pins held out of the trees"
