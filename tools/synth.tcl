lassign $argv out_dir taps
file mkdir $out_dir

# LIBRARIES
# The first library sets the units, and the first Vt gives the flops and clock buffers, so LVT leads.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
read_rtl -top $::env(SYNTH_TOP) -parameter TAPS=$taps -ignore_assertions {*}$::env(SYNTH_SOURCES)

# DESIGN RULES
# Registers keep the names and values of the RTL, so the sign-off checks that pair them can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module is kept for its name only, so that each cell carries its unit's path in the flat netlist.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates that are always enabled would be dropped without this.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt

write_netlist -flat -paths $out_dir/$::env(SYNTH_TOP).v
