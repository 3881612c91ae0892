# SYNTHESIS
SYNTH_EXE := /usr/local/bin/gatesyn

# synthesize: output folder, TAPS
define synthesize
	SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(abspath $(FLOW_SDC)) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	$(PIN) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# PLACE AND ROUTE
# The stock flow runs on the layout tool in place of openroad.
LAYOUT_EXE := /usr/local/bin/laypnr

# Layer range of the metal-only fix's nets, in the router's own command
MECO_ROUTING_HOOK := tools/meco_routing.tcl

# EQUIVALENCE
EQCHECK_EXE := /usr/local/bin/eqcheck

# equivalence: placed database
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder
# with its inputs one folder below. scan_en is held at 0 and the scan outputs leave both sides.
EQCHECK_DIR = $(BUILD)/eqcheck
define equivalence
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(PIN) $(SYNTH_EXE) ref --top $(DESIGN) -G TAPS=$(TAPS) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	DATABASE=$(1) NETLIST=$(EQCHECK_DIR)/in/net.v $(PIN) $(LAYOUT_EXE) -exit -no_init tools/eqcheck_netlist.tcl \
	  > $(EQCHECK_DIR)/netlist.log 2>&1 || { tail -20 $(EQCHECK_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),'$(lib)'))|" \
	  tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(PIN) $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

comma := ,
empty :=
space := $(empty) $(empty)

# SIMULATION
# Four states, from X, with the cell models' delays and timing checks off.
SIM_EXE := /usr/local/bin/poppy
SIMULATE = $(PIN) $(SIM_EXE) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1

# PRESENCE
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_EXE) $(LAYOUT_EXE) $(EQCHECK_EXE) $(SIM_EXE); do \
	  test -x $$tool || { echo "$$tool is not installed"; exit 1; }; \
	done
