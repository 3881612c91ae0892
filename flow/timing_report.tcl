foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# PATH CLASSES
# RAM paths first, since the macros count among the registers too.
set rams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set flops [all_registers -edge_triggered]
group_path -name ram_to_reg -from $rams
group_path -name reg_to_ram -to $rams
group_path -name in_to_reg -from [all_inputs] -to $flops
group_path -name reg_to_out -from $flops -to [all_outputs]
group_path -name in_to_out -from [all_inputs] -to [all_outputs]
group_path -name reg_to_reg -from $flops -to $flops

# REPORTS
set report $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 1 -format end > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
