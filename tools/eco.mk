# the clipped-snapshot revision: gatesyn resynthesizes the patched RTL, laypnr patches the routed base

ECO_SCRIPTS = flow/settings.tcl flow/report.tcl flow/change.tcl flow/eco.tcl $(FLOW_SDC)

$(ECO_BUILD_DIR)/synth.v: $(ECO_BUILD_DIR)/rtl.f $(FLOW_SDC) tools/synth.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SDC=$(CURDIR)/$(FLOW_SDC) \
	  $(SYNTH_TOOL) tools/synth.tcl $< $@.tmp $(NUM_THREADS) > $(ECO_BUILD_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD_DIR)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@
	grep -E 'FLOW-040|Chip area' $(ECO_BUILD_DIR)/logs/1_synth.log

$(ECO_BUILD_DIR)/base_slack.txt: $(ECO_BUILD_DIR)/base.id flow/settings.tcl flow/timing.tcl flow/eco_timing.tcl $(FLOW_SDC)
	$(LAYOUT_ENV) TIMING_DB=$(abspath $(BUILD_DIR))/5_route.odb TIMING_OUT=$(abspath $@) \
	  $(LAYOUT_TOOL) -exit flow/eco_timing.tcl > $(ECO_BUILD_DIR)/logs/5_base_timing.log 2>&1 \
	  || { tail -30 $(ECO_BUILD_DIR)/logs/5_base_timing.log; exit 1; }

# the stepping: laypnr rewires the base's spares and routes the touched nets again. Both changes
# delete their old outputs first, so that a run that fails leaves none of them behind.
STEPPING_SCRIPTS = flow/settings.tcl flow/report.tcl flow/timing.tcl flow/change.tcl flow/stepping.tcl $(FLOW_SDC)

$(ECO_BUILD_DIR)/5_route.odb $(ECO_BUILD_DIR)/final.def $(ECO_BUILD_DIR)/final.v $(ECO_BUILD_DIR)/eco_report.txt &: \
    $(ECO_BUILD_DIR)/patch.txt $(ECO_BUILD_DIR)/base.id $(STEPPING_SCRIPTS)
	rm -f $(addprefix $(ECO_BUILD_DIR)/,5_route.odb final.def final.v eco_report.txt)
	$(LAYOUT_ENV) BUILD_DIR=$(abspath $(ECO_BUILD_DIR)) BASE_DIR=$(abspath $(BUILD_DIR)) ECO_PATCH=$(abspath $<) \
	  $(LAYOUT_TOOL) -exit flow/stepping.tcl > $(ECO_BUILD_DIR)/logs/5_stepping.log 2>&1 \
	  || { tail -30 $(ECO_BUILD_DIR)/logs/5_stepping.log; exit 1; }

# the all-layer change, from the same patch, in a folder of its own, routed without the hold fix
$(CELLS_BUILD_DIR)/5_1_route.odb $(CELLS_BUILD_DIR)/eco_report.txt &: \
    $(ECO_BUILD_DIR)/patch.txt $(ECO_BUILD_DIR)/base.id $(ECO_BUILD_DIR)/base_slack.txt $(ECO_SCRIPTS)
	mkdir -p $(CELLS_BUILD_DIR)/logs
	rm -f $(addprefix $(CELLS_BUILD_DIR)/,5_1_route.odb eco_report.txt hold_pins.txt 5_route.odb final.def final.v)
	$(LAYOUT_ENV) BUILD_DIR=$(abspath $(CELLS_BUILD_DIR)) BASE_DIR=$(abspath $(BUILD_DIR)) ECO_PATCH=$(abspath $<) \
	  BASE_SLACK=$(abspath $(ECO_BUILD_DIR))/base_slack.txt \
	  $(LAYOUT_TOOL) -exit flow/eco.tcl > $(CELLS_BUILD_DIR)/logs/5_eco.log 2>&1 \
	  || { tail -30 $(CELLS_BUILD_DIR)/logs/5_eco.log; exit 1; }

# then the base flow's routed hold fix on it: the inputs under the margin on extracted wires, a
# buffer before each and an incremental reroute, which writes the final database, DEF and netlist
$(CELLS_BUILD_DIR)/hold_pins.txt: $(CELLS_BUILD_DIR)/5_1_route.odb $(HOLD_SCRIPTS)
	$(LAYOUT_ENV) BUILD_DIR=$(abspath $(CELLS_BUILD_DIR)) \
	  $(LAYOUT_TOOL) -exit flow/hold_pins.tcl > $(CELLS_BUILD_DIR)/logs/5_2_hold_pins.log 2>&1 \
	  || { tail -30 $(CELLS_BUILD_DIR)/logs/5_2_hold_pins.log; exit 1; }
	grep '^hold pins:' $(CELLS_BUILD_DIR)/logs/5_2_hold_pins.log | tail -4

$(CELLS_BUILD_DIR)/5_route.odb $(CELLS_BUILD_DIR)/final.def $(CELLS_BUILD_DIR)/final.v &: \
    $(CELLS_BUILD_DIR)/hold_pins.txt $(REROUTE_SCRIPTS) flow/hold_edits.tcl
	rm -f $(addprefix $(CELLS_BUILD_DIR)/,5_route.odb final.def final.v)
	$(LAYOUT_ENV) BUILD_DIR=$(abspath $(CELLS_BUILD_DIR)) REROUTE_IN=5_1_route.odb \
	  REROUTE_OUT='5_route.odb final.def final.v' REROUTE_EDITS=$(CURDIR)/flow/hold_edits.tcl \
	  $(LAYOUT_TOOL) -exit flow/reroute.tcl > $(CELLS_BUILD_DIR)/logs/5_3_hold_route.log 2>&1 \
	  || { tail -30 $(CELLS_BUILD_DIR)/logs/5_3_hold_route.log; exit 1; }
	grep -E '^(hold edits|reroute):' $(CELLS_BUILD_DIR)/logs/5_3_hold_route.log | grep -v 'nets:'

# the stepping's slack in a session of its own, on wires extracted as sign-off extracts them
$(ECO_BUILD_DIR)/stepping_slack.txt: $(ECO_BUILD_DIR)/5_route.odb flow/settings.tcl flow/timing.tcl flow/eco_timing.tcl $(FLOW_SDC)
	$(LAYOUT_ENV) TIMING_DB=$(abspath $<) TIMING_OUT=$(abspath $@) \
	  $(LAYOUT_TOOL) -exit flow/eco_timing.tcl > $(ECO_BUILD_DIR)/logs/5_stepping_timing.log 2>&1 \
	  || { tail -30 $(ECO_BUILD_DIR)/logs/5_stepping_timing.log; exit 1; }
