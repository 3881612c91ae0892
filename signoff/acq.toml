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
