include = ["signoff/acq_meco.limits.toml", "signoff/acq_common.toml"]
design = "design.json"

# The metal-only fix on release 1.2's kit-update level. Equivalence proves its netlist against the synthesized
# netlist of the base's RTL with the fix's patch.
[files]
synth = "build/flow/meco-synth/acq_top.v"
def = "build/flow/orfs/results/asap7/acq_top/meco/6_final.def"
gds = "build/flow/orfs/results/asap7/acq_top/meco/6_final.gds"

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

# BASE
# Release 1.2's kit-update level, rebuilt from its commit. The fix takes spare cells that lie in the base and
# changes wires and vias only, and M5 to M9 with their vias keep every shape. Left out of keep: logic and netlist,
# since the fix changes the function and the connections of the spares and of the nets they join; clock_tree,
# since the used spare flop is a new sink on a leaf net.
[frozen]
start = "build/meco-base/build/flow/orfs/results/asap7/acq_top/eco/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "A metal-only fix on the taped-out base: the same cells in the same places, ports, pin places and outline, with new wires on M1 to M4 only."

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/pin_order_*.txt"
built = "build/views/acq_meco/pin_order_*.txt"

# POWER
# Release 1.1 recovers power by clock gating: at most 15 mW on the netlist besides the RAMs' assumed 40 mW.
[[goal]]
figure = "power_mw"
max = 55.0
