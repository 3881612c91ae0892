# ACQUISITION ENGINE, METAL-ONLY FIX LEVEL ON THE KIT-UPDATE BASE (THE FROZEN LIMITS)
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000

[[corner]]
name = "SS"                    # 0.63 V, 100 C: setup and hold
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"                    # hold
role = "fast"

[limits]
ir_drop_pct = 3                # per rail, every RAM active

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x28 = 1.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 61.094             # 16.368 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]              # every clock port at 100 MHz
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# NORTH: FRONT-END SAMPLES
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 24.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# SOUTH: RESULT STREAM
[[timing.port]]
name = "res_tready"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "res_t*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# WEST AND EAST: REGISTER RING
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# SCAN SHIFT
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# EVERY OTHER PORT, CLOCKS AND RESETS INCLUDED
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT: 16 SATELLITES BY 8 BINS, TIME SEARCH INCLUDED
[[goal]]
figure = "bench_snapshot_cycles"
max = 180000

# OUTLINE AT RTL FREEZE: 6:1 AT 50% STARTING UTILIZATION, 511.92 BY 85.32 UM
[[goal]]
figure = "die_area_um2"
max = 43678
