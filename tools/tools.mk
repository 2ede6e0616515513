# synthesis runs gatesyn, layout runs laypnr. Each rule logs under $(BUILD_DIR)/logs.

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

$(BUILD_DIR)/synth.v: $(RTL_LIST) $(RTL_SOURCES) constraints/func.sdc tools/synth.tcl | $(BUILD_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SDC=$(CURDIR)/constraints/func.sdc \
	  $(SYNTH_TOOL) tools/synth.tcl $(RTL_LIST) $@.tmp $(NUM_THREADS) > $(BUILD_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@
	grep -E 'FLOW-040|Chip area' $(BUILD_DIR)/logs/1_synth.log

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(abspath $(BUILD_DIR)) FLOW_DIR=$(CURDIR)/flow \
  SDC_DIR=$(CURDIR)/constraints NUM_THREADS=$(NUM_THREADS)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/synth.v $(FLOORPLAN_SCRIPTS) | $(BUILD_DIR)/logs
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/floorplan.tcl > $(BUILD_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/2_floorplan.log; exit 1; }

$(BUILD_DIR)/3_place.odb $(BUILD_DIR)/placed.def &: $(BUILD_DIR)/2_floorplan.odb $(PLACE_SCRIPTS) | $(BUILD_DIR)/logs
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/place.tcl > $(BUILD_DIR)/logs/3_place.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/3_place.log; exit 1; }

$(BUILD_DIR)/logs:
	mkdir -p $@
