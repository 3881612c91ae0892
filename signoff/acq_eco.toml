include = ["signoff/acq_eco.limits.toml", "signoff/acq_common.toml"]
design = "design.json"

# The ECO changes no function, so the frozen level's synthesized netlist stands.
[files]
synth = "build/flow/synth/acq_top.v"
def = "build/flow/orfs/results/asap7/acq_top/eco/6_final.def"
gds = "build/flow/orfs/results/asap7/acq_top/eco/6_final.gds"

# UPDATED KIT
# Liberty with the banned cells marked dont_use, and extraction rules with the raised wire capacitance, both
# written from the installed kit by make kit.
[[corner]]
name = "SS"
lib = [
  "build/kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
  "build/kit/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
  "build/kit/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
]
rcx = "build/kit/rcx_patterns.rules"

# FROZEN LEVEL
[frozen]
start = "build/flow/orfs/results/asap7/acq_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "The kit update swaps cells and repairs timing on the frozen layout, which keeps its function, ports, pin places, outline and clock trees."

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/pin_order_*.txt"
built = "build/views/acq_eco/pin_order_*.txt"

# POWER
# Release 1.1 recovers power by clock gating: at most 15 mW on the netlist besides the RAMs' assumed 40 mW.
[[goal]]
figure = "power_mw"
max = 55.0
