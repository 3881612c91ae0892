# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fe_clk -period 61094 [get_ports fe_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fe_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fe_clk ring_clk}]

# MODE
# Functional operation: scan_en low keeps every scan mux on its functional input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAM macros have a typical view only, which also stands for the slow and fast corners, so their delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

source /opt/signoff/sdc.tcl

# NORTH: FRONT-END SAMPLES (fe_clk)
set fe_outside [at_mean_arrival fe_clk]
set_input_delay {*}$fe_outside -max 24000 [get_ports {sample_data* sample_valid}]
set_input_delay {*}$fe_outside -min 0 [get_ports {sample_data* sample_valid}]

# SOUTH: RESULT STREAM (core_clk)
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 500 [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]
set_output_delay {*}$core_outside -max 450 [get_ports {res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_tdata* res_tvalid res_tlast}]

# WEST AND EAST: REGISTER RING (ring_clk)
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring_outside -max 5500 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data* ring_out_frame}]

# SCAN PORTS (core_clk)
set_input_delay {*}$core_outside 3000 [get_ports scan_in*]
set_output_delay {*}$core_outside 3000 [get_ports scan_out*]

# With scan_en low no flop captures scan_in, so the chain inputs are timed in shift mode only. scan_en also
# holds every scan_out low, so those have no path here.
set_false_path -from [get_ports scan_in*]

# RESETS
# A reset asserts at once through the clears of its synchronizer and is released on the domain's own clock.
# The port has no clock of its own, so only its delay is bounded, and the removal check is left to the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n ring_rst_n}]

# CROSSINGS
# The three clocks are unrelated. Every crossing ends on a synchronizer, or on a register that loads data held
# still by a handshake, so hold does not apply. The delay is bounded to keep the crossing registers close together.

# The capture word is held until its request, which ends on a synchronizer with the front-end state, is acknowledged.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]

# The run level, the acknowledge and the core's reset state reach the front end through synchronizers alone.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# Command, configuration and descriptor access are held for the whole handshake, whose requests end on synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Descriptor read data is held while the acknowledge is high, and status and acknowledges end on synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
