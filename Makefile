DESIGN = kinkajou
BUILD_DIR ?= build/$(DESIGN)
NUM_THREADS = 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

RTL_PACKAGES = $(wildcard rtl/*_pkg.sv)
RTL_SOURCES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
RTL_LIST ?= $(BUILD_DIR)/rtl.f
FLOORPLAN_SCRIPTS = flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/scan_swap.tcl
PLACE_SCRIPTS = flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc

.PHONY: synth floorplan place cts route early check ci clean
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

cts route:
	@echo "$@: not written yet" >&2; exit 1

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

early: $(BUILD_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.def

check: $(BUILD_DIR)/placed.def
	python3 scripts/check_floorplan.py $(BUILD_DIR)/placed.def

ci: check

clean:
	rm -rf $(BUILD_DIR)

$(BUILD_DIR)/rtl.f: $(RTL_SOURCES) | $(BUILD_DIR)/logs
	printf '%s\n' $(abspath $(RTL_SOURCES)) > $@

include tools/tools.mk
