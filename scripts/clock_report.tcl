foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# LATENCY BY CLOCK
# Rising-edge latency at each register or RAM clock pin, midway between its early and late arrival, in ps.
set report [open $::env(REPORT_FILE) a]
foreach clock {core_clk fe_clk ring_clk} {
  set pins(registers) [all_registers -rise_clock $clock -clock_pins -edge_triggered]
  set pins(rams) {}
  foreach ram [get_cells -filter "ref_name =~ fakeram*"] {
    set pin [get_pins [get_full_name $ram]/clk]
    if {$clock in [lmap reaching [get_property $pin clocks] { get_name $reaching }]} {
      lappend pins(rams) $pin
    }
  }
  foreach kind {registers rams} {
    set times {}
    foreach pin $pins($kind) {
      lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $times]} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-9s %-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $::env(CORNER_NAME) $clock $kind \
      [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}
close $report
