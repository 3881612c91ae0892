# CLOCKS
# The tester drives all three clocks at 100 MHz from one source, so they are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fe_clk -period 10000 [get_ports fe_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fe_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fe_clk ring_clk}]

# MODE
# Scan shift: scan_en high selects the chain inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the resets released for the whole shift, because a reset would clear the chains.
set_case_analysis 1 [get_ports {core_rst_n fe_rst_n ring_rst_n}]

# Every scan flop loads its SI pin while scan_en is high, so the checks on its D pin do not apply. The kit's
# scan flop keeps them whatever scan_en is, and their hold between the domains would ask for buffers on no real path.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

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

# SCAN CHAINS (core_clk)
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# NORTH: FRONT-END SAMPLES (fe_clk)
# The functional budgets hold in the application only. The tester applies and strobes every port 3 ns from its edge.
set fe_outside [at_mean_arrival fe_clk]
set_input_delay {*}$fe_outside -max 3000 [get_ports {sample_data* sample_valid}]
set_input_delay {*}$fe_outside -min 0 [get_ports {sample_data* sample_valid}]

# SOUTH: RESULT STREAM (core_clk)
set_input_delay {*}$core_outside -max 3000 [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]
set_output_delay {*}$core_outside -max 3000 [get_ports {res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_tdata* res_tvalid res_tlast}]

# WEST AND EAST: REGISTER RING (ring_clk)
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 3000 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data* ring_out_frame}]
