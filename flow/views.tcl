# HAND-OFF VIEWS OF ONE LEVEL AT ONE CORNER
# One corner a session, since with several loaded every timing view takes the slow clock-to-output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The model's arcs start at the pins, so neither the ports' driving cells nor the clocks' source latency go
# into it. The driving cells leave in a copy of the constraints.
set sdc [open $::env(SDC_FILE)]
set kept [open $::env(VIEW_DIR)/pins_$::env(CORNER).sdc w]
foreach line [split [read $sdc] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $kept $line
  }
}
close $sdc
close $kept
read_sdc $::env(VIEW_DIR)/pins_$::env(CORNER).sdc
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set out $::env(VIEW_DIR)
write_timing_model -library_name acq_top_$::env(CORNER) $out/acq_top_$::env(CORNER).lib

if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/acq_top.lef
  write_verilog $out/acq_top.v
}
