DESIGN := acq_top
# The RTL's own TAPS unless a study names another.
TAPS ?= $(shell sed -n 's/^ *parameter int TAPS = \([0-9]*\).*/\1/p' rtl/acq_top.sv)
SCAN_STITCH ?= 1

# MACHINE
# Every run takes at most eight threads, pinned to the same cores.
CPUS ?= 0-7
THREADS ?= 8
PIN := taskset -c $(CPUS)

# PATHS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := $(CURDIR)/build/flow
SYNTH_DIR := $(BUILD)/synth
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
REPORTS := $(BUILD)/reports
RTL_FILES := $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/func.sdc
SDC_HELPER_DIR := /opt/signoff

# LIBRARIES
# Slow corner, LVT first.
VTS := LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# Scan flops and the repair of placement take the cell area past that of the synthesized netlist, on which
# the outline is sized. The floorplan check allows this many points of utilization either way.
UTILIZATION_MARGIN := 6

# The platform's list plus DFFHQx4, which has no scan twin. It goes on make's command line, because the
# platform overwrites the variable.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

include tools/tools.mk
-include ci.mk

# FLOW
# The stock flow starts from our netlist, and -o keeps it from synthesizing again.
ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(SYNTH_DIR)/$(DESIGN).v SDC_FILE=$(abspath $(FLOW_SDC)) DONT_USE_CELLS="$(DONT_USE)" \
  SCAN_STITCH=$(SCAN_STITCH) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final equivalence picture timing check-floorplan clean-flow

# SYNTHESIS
# The stamp changes with TAPS, so a new value synthesizes again.
TAPS_STAMP := $(SYNTH_DIR)/taps
$(shell mkdir -p $(SYNTH_DIR) && (echo $(TAPS) | cmp -s - $(TAPS_STAMP) || echo $(TAPS) > $(TAPS_STAMP)))

synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/$(DESIGN).v: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(TAPS_STAMP)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(TAPS))
	tclsh scripts/cells_by_unit.tcl $@ $(LEFS) > $(SYNTH_DIR)/cells_by_unit.txt
	cat $(SYNTH_DIR)/cells_by_unit.txt

# make's -o hides a new netlist from the stock flow, so its own results of the old one go first.
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(DESIGN).v
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_*
	cp $< $@
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc

# FLOORPLAN AND POWER GRID
# The stock flow does not follow every hook, so a stage starts clean whenever its inputs change.
FLOORPLAN_FILES := flow/config.mk flow/geometry.tcl flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/regions.tcl flow/pdn.tcl
PLACE_FILES := flow/lane_cells.tcl flow/scan_stitch.tcl flow/resize_pre.tcl flow/spares.tcl flow/spare_cells.tcl \
  flow/place_gate.tcl flow/write_def.tcl

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(FLOORPLAN_FILES) $(FLOW_SDC)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/pin_order.txt $(BUILD)/pin_order.txt

# PLACEMENT
place: $(BUILD)/placed.def

# The placed design must have no unconstrained endpoint, no constraint that matches nothing, no illegal macro
# and no loose supply before its DEF is written.
# Likewise for the choice of scan stitching.
STITCH_STAMP := $(BUILD)/scan_stitch
$(shell mkdir -p $(BUILD) && (echo $(SCAN_STITCH) | cmp -s - $(STITCH_STAMP) || echo $(SCAN_STITCH) > $(STITCH_STAMP)))

$(BUILD)/placed.def: $(RESULTS)/2_floorplan.odb $(PLACE_FILES) $(STITCH_STAMP)
	$(ORFS) clean_place
	$(ORFS) place
	LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" DATABASE=$(RESULTS)/3_place.odb SDC_FILE=$(abspath $(FLOW_SDC)) \
	  $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/place_gate.tcl > $(LOGS)/place_gate.log 2>&1 \
	  || { grep -h FAIL $(LOGS)/place_gate.log | head -40; tail -3 $(LOGS)/place_gate.log; exit 1; }
	tail -1 $(LOGS)/place_gate.log
	DATABASE=$(RESULTS)/3_place.odb DEF_FILE=$@ $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/write_def.tcl \
	  > $(LOGS)/write_def.log 2>&1 || { tail $(LOGS)/write_def.log; exit 1; }

# CLOCK TREES
CTS_FILES := flow/cts_pre.tcl flow/cts_post.tcl
FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_LIBS))

cts: $(REPORTS)/clocks.txt

$(RESULTS)/4_cts.odb: $(BUILD)/placed.def $(CTS_FILES)
	$(ORFS) clean_cts
	$(ORFS) cts

# Skew and insertion delay of each clock at both corners
CLOCK_REPORT = DATABASE=$< SDC_FILE=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$@ \
  $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/clock_report.tcl >> $(LOGS)/clock_report.log 2>&1 \
  || { tail $(LOGS)/clock_report.log; exit 1; }

$(REPORTS)/clocks.txt: $(RESULTS)/4_cts.odb scripts/clock_report.tcl
	mkdir -p $(REPORTS)
	rm -f $(LOGS)/clock_report.log
	printf "%-9s %-9s %-10s %6s %8s %8s %8s %8s\n" corner clock sinks count min mean max skew > $@
	LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" CORNER_NAME=slow $(CLOCK_REPORT)
	LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS)" CORNER_NAME=fast $(CLOCK_REPORT)
	cat $@

# ROUTING
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) clean_route
	$(ORFS) route

# FINAL DATABASE, DEF AND GDS
final: $(RESULTS)/6_final.gds

# The GDS merge writes the time of day into the GDS, so its dates are set to a fixed one, and a second build
# from the same commit gives the same bytes.
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/layer_rc.tcl scripts/gds_dates.py
	$(ORFS) clean_finish
	$(ORFS) finish
	python3 scripts/gds_dates.py $@

# KIT-UPDATE ECO
# The updated kit is written from the installed one at build time. The ECO runs on the frozen routed database,
# and the stock flow's last step then writes the ECO level's final files and GDS from its result.
KIT := $(CURDIR)/build/kit
ECO_VARIANT := eco
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/$(ECO_VARIANT)
KIT_SLOW_LIBS := $(foreach lib,$(SYNTH_LIBS),$(KIT)/lib/$(notdir $(lib:.gz=))) $(MACRO_LIBS)
KIT_FAST_LIBS := $(subst _SS_,_FF_,$(KIT_SLOW_LIBS))

.PHONY: kit eco
kit: $(KIT)/banned.txt

$(KIT)/banned.txt: scripts/kit_update.py
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT)

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(KIT)/banned.txt flow/eco.tcl flow/layer_rc.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(REPORTS)
	DATABASE=$(RESULTS)/6_final.odb SDC_FILE=$(RESULTS)/6_final.sdc KIT_DIR=$(KIT) LAYER_RC_TCL=flow/layer_rc.tcl \
	  SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" DONT_USE_CELLS="$(DONT_USE)" \
	  FILL_CELLS="$$($(ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	  REPORT_FILE=$(REPORTS)/eco.txt DRC_REPORT=$(REPORTS)/eco_drc.rpt RESULT=$@ \
	  $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cat $(REPORTS)/eco.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb scripts/gds_dates.py
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RCX_RULES=$(KIT)/rcx_patterns.rules SET_RC_TCL=$(KIT)/setRC.tcl \
	  do-6_report do-gds
	python3 scripts/gds_dates.py $@
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# CHECKS
# The flow's routing layers come from its own settings. FLOORPLAN_DEF names another DEF to check.
FLOORPLAN_DEF ?= $(BUILD)/placed.def

check-floorplan: $(FLOORPLAN_DEF)
	DEF_FILE=$< LEF_FILES="$(LEFS)" UTILIZATION_MARGIN=$(UTILIZATION_MARGIN) \
	  MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: //p') \
	  MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	  $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# TIMING
# Worst setup slack by path class after placement, at the slow corner with the project's constraints.
timing: $(REPORTS)/timing_place.txt

$(REPORTS)/timing_place.txt: $(BUILD)/placed.def
	mkdir -p $(REPORTS)
	LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" DATABASE=$(RESULTS)/3_place.odb SDC_FILE=$(abspath $(FLOW_SDC)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$@ $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) \
	  flow/timing_report.tcl > $(LOGS)/timing_report.log 2>&1 || { tail $(LOGS)/timing_report.log; exit 1; }
	head -30 $@

# EQUIVALENCE
equivalence: $(BUILD)/placed.def
	$(call equivalence,$(RESULTS)/3_place.odb)

# PICTURE
picture: doc/layout.png

doc/layout.png: $(RESULTS)/6_final.gds flow/picture.tcl
	LEF_FILES="$(LEFS)" DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail $(LOGS)/picture.log; exit 1; }

# RING NODE FIGURES
# The node alone in the four-state simulator: the command handshake's length, how long DESC_STATUS shows done
# before pending clears, the age of the STATUS copy and how soon the node sees a core reset and its end.
.PHONY: ring-figures
ring-figures:
	mkdir -p $(REPORTS)
	$(SIMULATE) --top ring_figures_tb rtl/acq_sync.sv rtl/acq_reset_sync.sv rtl/acq_ring_node.sv \
	  tests/ring_figures/ring_figures_tb.sv > $(REPORTS)/ring_figures.log 2>&1 || { tail $(REPORTS)/ring_figures.log; exit 1; }
	@grep -e '^FIGURE' -e '^CHECK' $(REPORTS)/ring_figures.log
	@grep -qx 'CHECK PASS' $(REPORTS)/ring_figures.log

# ROUTING CONGESTION
# Usage against capacity of every gcell in the centre column, from the global route that the route stage keeps,
# and the nets on the gcells over the derated capacity, by the units that they join. The database is not a
# prerequisite, so that the picture never starts the layout flow.
GRT_DB ?= $(RESULTS)/5_1_grt.odb
CONGESTION := $(REPORTS)/congestion

.PHONY: congestion-picture
congestion-picture:
	@test -f $(GRT_DB) || { echo "$(GRT_DB) does not exist"; exit 1; }
	mkdir -p $(CONGESTION)
	DATABASE=$(GRT_DB) GRID_FILE=$(CONGESTION)/grid.txt REPORT_FILE=$(CONGESTION)/report.txt \
	  MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: //p') \
	  MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	  $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/congestion.tcl > $(CONGESTION)/congestion.log 2>&1 \
	  || { tail $(CONGESTION)/congestion.log; exit 1; }
	$(PIN) python3 scripts/congestion_picture.py $(CONGESTION)/grid.txt --out doc/congestion.png
	sed -n '/^Each net/q;p' $(CONGESTION)/report.txt

# CLOCK GATE TIMING
# Clock arrival at the RAMs against the registers, and slack at the gates' enables and around the gated RAMs,
# at SS and FF on the final database and its extraction. The flow's constraints name the slow library in their
# driving cells, so a copy without those lines serves both corners.
GATE_TIMING := $(BUILD)/gate_timing

.PHONY: gate-timing
gate-timing: $(RESULTS)/6_final.gds
	mkdir -p $(GATE_TIMING)
	grep -v '^set_driving_cell' $(RESULTS)/6_final.sdc > $(GATE_TIMING)/final.sdc
	for corner in SS FF; do \
	  LIB_FILES="$$(echo $(SYNTH_LIBS) | sed "s/_SS_/_$${corner}_/g") $(MACRO_LIBS)" CORNER_NAME=$$corner \
	  DATABASE=$(RESULTS)/6_final.odb SDC_FILE=$(GATE_TIMING)/final.sdc SPEF_FILE=$(RESULTS)/6_final.spef \
	  $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/gate_timing.tcl > $(GATE_TIMING)/$$corner.log 2>&1 \
	  || { tail $(GATE_TIMING)/$$corner.log; exit 1; }; \
	  sed -n '/^corner/,$$p' $(GATE_TIMING)/$$corner.log; \
	done

clean-flow:
	rm -rf $(BUILD)/orfs $(BUILD)/placed.def

# OWN SIGN-OFF CHECKS
# Checks of targets that the sign-off command does not measure. They read the routed database once it
# exists, else the placed one, and never rebuild the flow.
CHECKS ?= $(CURDIR)/build/checks
CHECK_DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
CHECK_NETLIST = $(CHECKS)/$(basename $(notdir $(CHECK_DB))).v
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
# The kit's cell models are RVT only, and read where they lie. The LVT and SLVT cells wrap them.
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(foreach class,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_$(class)_RVT_TT_*.v))
VT_MODELS := $(CHECKS)/vt_cells.v
CELL_MODELS := $(KIT_MODELS) $(VT_MODELS) models/fakeram_256x64.v models/fakeram7_64x28.v
OWN_CHECKS := scan-check reset-check gate-check vt-check util-check spare-report
# Spare cells that a metal-only fix has connected
SPARES_USED ?=
SLVT_LIMIT_PCT := 35
STARTING_UTILIZATION_PCT := 50
OUTLINE_ASPECT := 6

.PHONY: own-checks $(OWN_CHECKS) check-netlist

# Every check runs, also after an earlier one failed, and the last line counts them.
own-checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    failures="$$failures $$check"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "Failed checks:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The database is not a prerequisite, so that no check starts the layout flow. Its netlist is written afresh.
check-netlist:
	@test -f $(CHECK_DB) || { echo "$(CHECK_DB) does not exist"; exit 1; }
	mkdir -p $(CHECKS)
	DATABASE=$(CHECK_DB) NETLIST=$(CHECK_NETLIST) $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) \
	  scripts/scan_check_netlist.tcl > $(CHECKS)/netlist.log 2>&1 || { tail $(CHECKS)/netlist.log; exit 1; }

$(VT_MODELS): scripts/vt_cells.py
	@test $(words $(KIT_MODELS)) -eq 5 || { echo "the kit's cell models are missing from $(KIT_MODEL_DIR)"; exit 1; }
	mkdir -p $(CHECKS)
	python3 scripts/vt_cells.py $(KIT_MODELS) --out $@

# SCAN SHIFT
# SCAN_FAULT=swap, cut or bypass runs the check on a copy of the netlist with a broken chain, or with a flop taken
# out of one, and must fail.
SCAN_FAULT ?=
SCAN_NETLIST = $(if $(SCAN_FAULT),$(CHECKS)/scan_fault_$(SCAN_FAULT).v,$(CHECK_NETLIST))

scan-check: check-netlist $(VT_MODELS)
	$(if $(SCAN_FAULT),python3 scripts/scan_check.py $(CHECK_NETLIST) --chains $(CHECKS)/chains.txt \
	  --fault $(SCAN_FAULT) --faulty-netlist $(SCAN_NETLIST) > $(CHECKS)/scan_fault.log && grep fault $(CHECKS)/scan_fault.log)
	printf '%s\n' $(CELL_MODELS) $(SCAN_NETLIST) scripts/scan_check_tb.sv > $(CHECKS)/scan.f
	@python3 scripts/scan_check.py $(SCAN_NETLIST) --chains $(CHECKS)/chains.txt --used $(SPARES_USED); traced=$$?; \
	$(SIMULATE) -f $(CHECKS)/scan.f --top scan_check_tb +chains=$(CHECKS)/chains.txt > $(CHECKS)/scan.log 2>&1; \
	simulated=$$?; \
	grep -v 'has no time unit' $(CHECKS)/scan.log | tail -40; \
	test $$traced -eq 0 && test $$simulated -eq 0 && grep -qx 'SCAN PASS' $(CHECKS)/scan.log

# RESET
# The final netlist once the layout is built, else the synthesized one. RESET_SOURCE=rtl takes RESET_RTL instead
# (RTL_FILES unless named).
RESET_SOURCE ?= $(if $(wildcard $(RESULTS)/6_final.odb),final,synth)
RESET_RTL ?= $(RTL_FILES)
RESET_NETLIST = $(if $(filter final,$(RESET_SOURCE)),$(CHECK_NETLIST),$(SYNTH_NETLIST))
RESET_FILES = $(CELL_MODELS) $(if $(filter rtl,$(RESET_SOURCE)),$(RESET_RTL),$(RESET_NETLIST))

reset-check: $(VT_MODELS) $(if $(filter final,$(RESET_SOURCE)),check-netlist)
	@test -f $(RESET_NETLIST) || { echo "$(RESET_NETLIST) does not exist"; exit 1; }
	printf '%s\n' $(RESET_FILES) tests/reset_check/reset_check_tb.sv > $(CHECKS)/reset.f
	@$(SIMULATE) -f $(CHECKS)/reset.f --top reset_check_tb > $(CHECKS)/reset.log 2>&1; status=$$?; \
	grep -v 'has no time unit' $(CHECKS)/reset.log | tail -12; \
	test $$status -eq 0 && grep -qx 'RESET PASS' $(CHECKS)/reset.log

# CLOCK GATES
# The testbench runs on the RTL in the four-state simulator with a checker bound into the top, which judges the
# gated clock of every lane, generator, detection, the time search and each RAM's macro and output register against
# the core's state and the RAM accesses at each edge. GATE_FAULT names one of the faults below, which is written
# into a copy of one RTL file, and the check must fail. GATE_RTL takes any other copy of the RTL. Every run gets
# +scan_phase, with which the cold start raises scan_en, once with the core idle and once in the passes.
GATE_FAULT ?=
GATE_TESTS ?= passes power_up cold_start

# Test enable tied high at lane 5, generator 2 and the time search
GATE_FILE_lane := rtl/acq_top.sv
GATE_PATCH_lane := /u_lane5 (/,/test_en/ s/(scan_en)/(1'b1)/
GATE_FILE_generator := rtl/acq_top.sv
GATE_PATCH_generator := /u_gen2 (/,/test_en/ s/(scan_en)/(1'b1)/
GATE_FILE_search := rtl/acq_top.sv
GATE_PATCH_search := /u_time_search (/,/test_en/ s/(scan_en)/(1'b1)/

# Descriptor RAM's macro gate always enabled
GATE_FILE_macro := rtl/acq_ram_64x28.sv
GATE_PATCH_macro := s/macro_enable = ce | !rst_n/macro_enable = 1'b1/

# Macro gate of every 256x64 RAM blind to writes
GATE_FILE_write := rtl/acq_ram_256x64.sv
GATE_PATCH_write := s/macro_enable = ce | !rst_n/macro_enable = (ce \& ~we) | !rst_n/

# Output register gate of every 256x64 RAM opened by reset
GATE_FILE_output := rtl/acq_ram_256x64.sv
GATE_PATCH_output := s/(read_q)/(read_q | !rst_n)/

# Detection's gate always enabled, or blind to its start
GATE_FILE_detection := rtl/acq_detect.sv
GATE_PATCH_detection := s/gate_enable = busy | !rst_n/gate_enable = 1'b1/
GATE_FILE_detection-start := rtl/acq_detect.sv
GATE_PATCH_detection-start := s/gate_enable = busy | !rst_n/gate_enable = busy_q | !rst_n/

# Lanes' gate closed during a map readout, which reads the lane RAMs
GATE_FILE_readout := rtl/acq_pass_seq.sv
GATE_PATCH_readout := s/ | (ro_busy_q & ~ro_finish) | cmd_readout;/;/

# Every lane RAM selected while its lane is idle
GATE_FILE_idle-access := rtl/acq_lane.sv
GATE_PATCH_idle-access := s/assign ram_ce = ram_read | ram_write | ro_en;/assign ram_ce = ram_read | ram_write | ro_en | ~en;/

# Test enable tied low at lane 3, and left open at the descriptor RAM's output register
GATE_FILE_scan-lane := rtl/acq_top.sv
GATE_PATCH_scan-lane := /u_lane3 (/,/test_en/ s/(scan_en)/(1'b0)/
GATE_FILE_scan-output := rtl/acq_ram_64x28.sv
GATE_PATCH_scan-output := /u_output_gate (/,/test_en/ s/(test_en)/()/

GATE_FAULT_FILE = $(GATE_FILE_$(GATE_FAULT))
GATE_FAULT_COPY = $(CHECKS)/gate_fault/$(notdir $(GATE_FAULT_FILE))
GATE_RTL ?= $(if $(GATE_FAULT),$(filter-out $(GATE_FAULT_FILE),$(RTL_FILES)) $(GATE_FAULT_COPY),$(RTL_FILES))
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GATE_FILES = $(CELL_MODELS) $(GATE_RTL) $(BENCH_FILES) \
  tests/gate_check/acq_gate_check.sv tests/gate_check/acq_gate_bind.sv

# The checker's line for each gate stays in the log, and its table by group is shown.
gate-check: $(VT_MODELS)
	@mkdir -p $(CHECKS)/gate_fault
	$(if $(GATE_FAULT),@test -n "$(GATE_FAULT_FILE)" || { echo "no gate fault named $(GATE_FAULT)"; exit 1; })
	$(if $(GATE_FAULT),sed "$(GATE_PATCH_$(GATE_FAULT))" $(GATE_FAULT_FILE) > $(GATE_FAULT_COPY) \
	  && ! cmp -s $(GATE_FAULT_FILE) $(GATE_FAULT_COPY))
	printf '%s\n' $(GATE_FILES) > $(CHECKS)/gate.f
	@status=0; \
	for test in $(GATE_TESTS); do \
	  log=$(CHECKS)/gate_$${test}$(if $(GATE_FAULT),_$(GATE_FAULT)).log; \
	  $(SIMULATE) -f $(CHECKS)/gate.f --top acq_tb +test=$$test +scan_phase > $$log 2>&1 || status=1; \
	  grep -v -e 'has no time unit' -e '^gate ' $$log | tail -24; \
	  grep -qx 'BENCH PASS' $$log && grep -qx 'GATE PASS' $$log || status=1; \
	done; \
	exit $$status

# THRESHOLD VOLTAGE
# VT_FAULT=1 makes every RVT cell SLVT in memory, and the check must fail.
vt-check:
	@test -f $(CHECK_DB) || { echo "$(CHECK_DB) does not exist"; exit 1; }
	@mkdir -p $(CHECKS)
	@DATABASE=$(CHECK_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) VT_FAULT=$(VT_FAULT) \
	  $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/vt_check.tcl > $(CHECKS)/vt.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|generated-by' $(CHECKS)/vt.log; exit $$status

# UTILIZATION
# The synthesized netlist must fit the kept outline at the starting utilization, and the placed figure is
# reported beside it. STARTING_UTILIZATION_PCT=45 on the command line must make it fail.
UTIL_DB ?= $(RESULTS)/3_place.odb

util-check:
	@test -f $(UTIL_DB) || { echo "$(UTIL_DB) does not exist"; exit 1; }
	@test -f $(SYNTH_NETLIST) || { echo "$(SYNTH_NETLIST) does not exist"; exit 1; }
	@mkdir -p $(CHECKS)
	@DATABASE=$(UTIL_DB) SYNTH_NETLIST=$(SYNTH_NETLIST) UTILIZATION_PCT=$(STARTING_UTILIZATION_PCT) \
	  ASPECT=$(OUTLINE_ASPECT) $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/util_check.tcl \
	  > $(CHECKS)/util.log 2>&1; status=$$?; grep -v '^\[INFO\|generated-by' $(CHECKS)/util.log; exit $$status

# SPARE CELLS
# The spare list of the database, and its checks: ties, open outputs, each cluster's mix and the distance from
# every logic cell to a spare flop. SPARES_USED names the spares that a metal-only fix has connected.
# SPARE_FAULT=untied, connected, mix or distance plants a fault in memory, and the check must fail.
SPARE_REPORT = SPARES_USED="$(SPARES_USED)" SPARE_FAULT=$(SPARE_FAULT) $(PIN) $(LAYOUT_EXE) -exit -no_init \
  -threads $(THREADS) scripts/spare_report.tcl

.PHONY: spare-report
spare-report:
	@test -f $(CHECK_DB) || { echo "$(CHECK_DB) does not exist"; exit 1; }
	@mkdir -p $(CHECKS)
	@DATABASE=$(CHECK_DB) REPORT_FILE=$(CHECKS)/spares.txt $(SPARE_REPORT) > $(CHECKS)/spares.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|generated-by\|^read ' $(CHECKS)/spares.log; exit $$status

# HAND-OFF VIEWS
# For each level in build/views: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC, the pin
# orders of the north and south edges for the neighbours, and the spare list. The frozen level's pin orders are also committed in
# views/, and sign-off compares them with both levels.
VIEWS := $(CURDIR)/build/views
VIEW_CORNERS := SS TT FF

.PHONY: views
views: $(VIEWS)/acq/views.done $(VIEWS)/acq_eco/views.done

# level_views: level, results folder, slow Liberty files, spares used
define level_views
$(VIEWS)/$(1)/views.done: $(2)/6_final.gds flow/views.tcl scripts/pin_order.py scripts/spare_report.tcl
	rm -rf $(VIEWS)/$(1)
	mkdir -p $(VIEWS)/$(1)
	for corner in $(VIEW_CORNERS); do \
	  LIB_FILES="$$$$(echo $(3) | sed "s/_SS_/_$$$${corner}_/g")" DATABASE=$(2)/6_final.odb SDC_FILE=$(2)/6_final.sdc \
	  SPEF_FILE=$(2)/6_final.spef CORNER=$$$$corner VIEW_DIR=$(VIEWS)/$(1) \
	  $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/views.tcl > $(VIEWS)/$(1)/views_$$$$corner.log 2>&1 \
	  || { tail $(VIEWS)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
	cp $(2)/6_final.gds $(VIEWS)/$(1)/acq_top.gds
	cp $(2)/6_final.spef $(VIEWS)/$(1)/acq_top.spef
	cp $(2)/6_final.sdc $(VIEWS)/$(1)/acq_top.sdc
	python3 scripts/pin_order.py $(2)/6_final.def --edge north --out $(VIEWS)/$(1)/pin_order_north.txt
	python3 scripts/pin_order.py $(2)/6_final.def --edge south --out $(VIEWS)/$(1)/pin_order_south.txt
	DATABASE=$(2)/6_final.odb REPORT_FILE=$(VIEWS)/$(1)/spares.txt SPARES_USED="$(4)" $(PIN) $(LAYOUT_EXE) -exit \
	  -no_init -threads $(THREADS) scripts/spare_report.tcl > $(VIEWS)/$(1)/spares.log 2>&1 \
	  || { grep FAIL $(VIEWS)/$(1)/spares.log; exit 1; }
	touch $$@
endef

$(eval $(call level_views,acq,$(RESULTS),$(SYNTH_LIBS) $(MACRO_LIBS)))
$(eval $(call level_views,acq_eco,$(ECO_RESULTS),$(KIT_SLOW_LIBS)))

# ECO CHECK
# The ECO level holds no banned cell of the updated kit, and its macros and spare cells stand as in the frozen
# level. ECO_FAULT=banned, macro or spare plants a fault in memory, and the check must fail.
# ECO_DB and ECO_START name another level and its start.
ECO_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_START ?= $(RESULTS)/6_final.def

.PHONY: eco-check
eco-check: $(KIT)/banned.txt
	@test -f $(ECO_DB) || { echo "$(ECO_DB) does not exist"; exit 1; }
	@mkdir -p $(CHECKS)
	@BANNED_LIST=$(KIT)/banned.txt FROZEN_DEF=$(ECO_START) DATABASE=$(ECO_DB) \
	  ECO_FAULT=$(ECO_FAULT) $(PIN) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/eco_check.tcl \
	  > $(CHECKS)/eco.log 2>&1; status=$$?; grep -v '^\[INFO\|generated-by' $(CHECKS)/eco.log; exit $$status

# SIGN-OFF
# Both levels from a clean checkout: the frozen layout and the kit-update ECO on it, then the sign-off command with
# its release bars on each, side by side, and the project's own checks. Everything runs, and the target fails if
# anything failed. Each report is printed when its run ends.
SIGNOFF_JOBS ?= 7

.PHONY: signoff
signoff:
	@mkdir -p build
	$(MAKE) --no-print-directory eco views
	@status=0; pids=""; \
	for level in acq acq_eco; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release > build/signoff_$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat build/signoff_acq.log build/signoff_acq_eco.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks eco-check CHECK_DB=$(ECO_RESULTS)/6_final.odb \
	  CHECKS=$(CURDIR)/build/checks/eco || status=1; \
	exit $$status
