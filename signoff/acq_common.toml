# TIME-OUTS
# The workload's gate-level run takes about 17 of its 20 minutes on the final netlist, and timed out under load.
patience = 2

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TESTER BUDGETS IN SHIFT
# The tester applies and strobes every functional port 3 ns from the 100 MHz edge, as it does the chains.
[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "res_tready"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "res_t*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock domain to another; they are transparent in functional mode and hold the last bit of the earlier domain for half a cycle in shift."

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped for scan flops after the floorplan and stitched by location after the first global placement, while the RTL only declares the scan ports and ties the outputs low."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset input clears its own synchronizer at once and is released on its domain's clock. Shift mode holds the resets released."

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.fe_req_q", "u_capture.core_ack_q", "u_ring_node.cmd_req_q", "u_ring_node.cmd_ack_q", "u_ring_node.desc_req_q", "u_ring_node.desc_ack_q"]
gated_by = ["u_fe_rst.rst_n_q", "u_core_rst.rst_n_q", "u_ring_rst.rst_n_q"]
reason = "Request and acknowledge levels of the four-phase handshakes. Each is forced low by the synchronized reset of the domain that drives it, but for the descriptor acknowledge, which outlives a core reset until the request falls."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_down_q", "u_ring_node.u_down_sync.sync_q"]
gated_by = ["u_ring_rst.rst_n_q", "u_core_rst.rst_n_q"]
reason = "Four-phase handshake that brings every core reset to the ring side: the core holds its level from the reset until the ring side's echo returns. The echo is forced low by the ring reset, and by the core reset at the core's synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_req_q", "u_ring_node.status_ack_q"]
reason = "Request toggle and acknowledge of the STATUS word transfer. The ring reset returns the request low, and the core holds the acknowledge low while it sees that reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_down_q", "u_ring_node.ring_echo_q"]
gated_by = ["u_ring_rst.rst_n_q", "u_core_rst.rst_n_q"]
reason = "Handshake that brings every ring reset to the core's side of the STATUS transfer: the ring side holds its level from the reset until the core's echo returns. The level is forced high by the ring reset, and the echo is forced low by the core reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.rst_n_q", "u_fe_rst.rst_n_q", "u_ring_rst.rst_n_q"]
reason = "Each domain's synchronized reset, passed as a level to the other domains, which stop their side of a handshake while it is low."

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.run_q", "u_capture.fe_active_q", "u_capture.fe_overrun_q"]
reason = "Capture run level to the front end, and its activity and lost-word levels back to the core."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_hold_q"]
reason = "STATUS word held in the core domain from the request toggle until its acknowledge is seen; the ring node loads it as a whole on the synchronized acknowledge, into its copy or into the read data of an access in that cycle, so its bits come from one core cycle."

[[crossing]]
scheme = "qualified"
from = ["u_capture.hold_q"]
reason = "Capture word held in the front-end domain from the request until the acknowledge returns; the core loads it on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cmd_code_q", "u_ring_node.plan_*", "u_ring_node.bin_step_q", "u_ring_node.ts_*"]
reason = "Command and configuration held in the ring domain for the whole command handshake; the core takes them on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.desc_we_q", "u_ring_node.desc_addr_q", "u_ring_node.desc_wdata_q"]
reason = "Descriptor access held in the ring domain for the whole descriptor handshake; the core takes it on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.desc_hold_q"]
reason = "Descriptor read data held in the core domain while the acknowledge is high; the ring node loads it on the synchronized acknowledge."

# POWER
[power]
workload = "test=workload"
