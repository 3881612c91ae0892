foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

proc ps {value} {
  format %.1f $value
}

proc worst {paths} {
  if {![llength $paths]} {
    return "none"
  }
  ps [get_property [lindex $paths 0] slack]
}

puts "corner $::env(CORNER_NAME)"

# CLOCK ARRIVAL
# Mean rising arrival at the register clock pins, and at each RAM's clock pin and its gate's clock pin.
set times {}
foreach pin [all_registers -rise_clock core_clk -clock_pins -edge_triggered] {
  lappend times [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "registers on core_clk: %d, mean clock arrival %s ps" [llength $times] [ps $mean]]

set late {}
set gate_delay {}
foreach ram [get_cells -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $ram]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set ram_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set gate_arrival [get_property [get_pins $wrapper.u_macro_gate.u_icg/CLK] arrival_max_rise]
  lappend late [expr {$ram_arrival - $mean}]
  lappend gate_delay [expr {$ram_arrival - $gate_arrival}]
}
puts [format "RAM clock pins: %d, %s to %s ps after the registers' mean, gate and wire %s to %s ps" \
  [llength $late] [ps [tcl::mathfunc::min {*}$late]] [ps [tcl::mathfunc::max {*}$late]] \
  [ps [tcl::mathfunc::min {*}$gate_delay]] [ps [tcl::mathfunc::max {*}$gate_delay]]]

# GATE ENABLES AND GATED STARTPOINTS
set macro_enables {}
set other_enables {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set pin [get_pins [get_full_name $gate]/ENA]
  if {[string match *u_macro_gate* [get_full_name $pin]]} {
    lappend macro_enables $pin
  } else {
    lappend other_enables $pin
  }
}
puts "setup slack at the RAM gates' enables: [worst [find_timing_paths -to $macro_enables -path_delay max]] ps"
puts "setup slack at the other gates' enables: [worst [find_timing_paths -to $other_enables -path_delay max]] ps"
puts "hold slack at the RAM gates' enables: [worst [find_timing_paths -to $macro_enables -path_delay min]] ps"

set outputs [get_cells *rdata_q*]
puts "setup slack from the RAM output registers: [worst [find_timing_paths -from $outputs -path_delay max]] ps"
set detection [get_cells u_detect.* -filter "is_sequential"]
puts "setup slack from detection's flops: [worst [find_timing_paths -from $detection -path_delay max]] ps"

set macro_inputs {}
foreach ram [get_cells -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend macro_inputs $pin
    }
  }
}
puts "hold slack at the RAM inputs: [worst [find_timing_paths -to $macro_inputs -path_delay min]] ps"
puts "setup slack at the RAM inputs: [worst [find_timing_paths -to $macro_inputs -path_delay max]] ps"
