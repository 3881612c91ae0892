include = ["signoff/acq.limits.toml", "signoff/acq_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/acq_top.v"
def = "build/flow/orfs/results/asap7/acq_top/base/6_final.def"
gds = "build/flow/orfs/results/asap7/acq_top/base/6_final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/pin_order_*.txt"
built = "build/views/acq/pin_order_*.txt"

# POWER
# Release 1.1 recovers power by clock gating: at most 15 mW on the netlist besides the RAMs' assumed 40 mW.
[[goal]]
figure = "power_mw"
max = 55.0
