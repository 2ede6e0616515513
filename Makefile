DESIGN = kinkajou
BUILD_DIR ?= build/$(DESIGN)
ECO_BUILD_DIR = build/$(DESIGN)_eco
CELLS_BUILD_DIR = build/$(DESIGN)_eco_cells
NUM_THREADS = 4
# synthesis and layout close against the faster grade; func.sdc stays the 1.4 GHz grade's sign-off
# constraint and shift.sdc serves both grades
FLOW_SDC = constraints/func_1600.sdc
# parallel checks of a sign-off run; the layout's thread count above stays fixed so that runs repeat
SIGNOFF_JOBS ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

RTL_PACKAGES = $(wildcard rtl/*_pkg.sv)
RTL_SOURCES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
RTL_LIST ?= $(BUILD_DIR)/rtl.f
FLOORPLAN_SCRIPTS = flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/scan_swap.tcl
PLACE_SCRIPTS = flow/settings.tcl flow/place.tcl flow/spares.tcl flow/spare_mix.tcl flow/scan_stitch.tcl $(FLOW_SDC)
ROUTE_SCRIPTS = flow/settings.tcl flow/report.tcl flow/timing.tcl flow/route.tcl scripts/clock_report.tcl $(FLOW_SDC)
REROUTE_SCRIPTS = flow/settings.tcl flow/report.tcl flow/timing.tcl flow/reroute.tcl $(FLOW_SDC)
HOLD_SCRIPTS = flow/settings.tcl flow/timing.tcl flow/hold_pins.tcl $(FLOW_SDC)
VIEW_SCRIPTS = flow/settings.tcl flow/views.tcl $(FLOW_SDC)
VIEW_SDC_SCRIPTS = flow/settings.tcl flow/view_sdc.tcl
CTS_SCRIPTS = flow/settings.tcl flow/report.tcl flow/timing.tcl flow/cts.tcl scripts/clock_report.tcl $(FLOW_SDC)

GRID_CHECK = $(BUILD_DIR)/grid_check.log

.PHONY: grid synth floorplan place cts route reroute final views eco-views picture early check ci signoff eco-rtl clean \
  eco stepping eco-check eco-equivalence eco-scan-sim spare-map
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
grid: $(GRID_CHECK)
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb

route: $(BUILD_DIR)/5_route.odb
reroute: $(BUILD_DIR)/5_reroute.odb
final: $(BUILD_DIR)/final.gds
picture: runs/kinkajou_routed.png

MACROS = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# the memories' views are abstracts without a layout, so their cells stay empty in the stream
%/final.gds: %/final.def flow/stream_gds.py
	klayout -zz -rd design=$(DESIGN) -rd def_file=$< -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS)" \
	  -rd gds_files="$(CELL_GDS)" -rd allow_empty='fake.*' -r flow/stream_gds.py \
	  > $*/logs/6_stream.log 2>&1 || { tail -20 $*/logs/6_stream.log; exit 1; }

# the spare-cell map of the base, committed with its generator
spare-map: doc/spare_map.csv doc/spare_map.svg

doc/spare_map.csv doc/spare_map.svg &: $(BUILD_DIR)/final.def scripts/spare_map.py scripts/check_floorplan.py
	python3 scripts/spare_map.py $< --table doc/spare_map.csv --picture doc/spare_map.svg

runs/kinkajou_routed.png: $(BUILD_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) $(LAYOUT_ENV) \
	  openroad -exit flow/picture.tcl > $(BUILD_DIR)/logs/6_picture.log 2>&1

# both revisions get the same views, each from its own build folder
VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_slow.lib $(DESIGN)_fast.lib \
  $(DESIGN)_slow.spef $(DESIGN)_fast.spef func.sdc func_1600.sdc shift.sdc
VIEW_CHECKS = lef.txt timing.txt

views: $(addprefix $(BUILD_DIR)/views/,$(VIEW_FILES)) $(addprefix $(BUILD_DIR)/view_checks/,$(VIEW_CHECKS))
eco-views: $(addprefix $(ECO_BUILD_DIR)/views/,$(VIEW_FILES)) $(addprefix $(ECO_BUILD_DIR)/view_checks/,$(VIEW_CHECKS))

%/views/$(DESIGN).v: %/final.v
	mkdir -p $(@D) && cp $< $@
%/views/$(DESIGN).gds: %/final.gds
	mkdir -p $(@D) && cp $< $@

%/view_checks/lef.txt: %/views/$(DESIGN).lef %/final.def scripts/check_lef_pins.py
	mkdir -p $(@D)
	python3 scripts/check_lef_pins.py $< $*/final.def > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@ && cat $@

# every mode of both grades at both corners in a fresh timer, from the delivered files alone. Every run goes ahead
# when one fails, and the check fails at the end.
VIEW_UNCONSTRAINED = constraints/unconstrained.txt

%/view_checks/timing.txt: $(addprefix %/views/,$(DESIGN).v $(DESIGN)_slow.spef $(DESIGN)_fast.spef func.sdc func_1600.sdc shift.sdc) \
  scripts/view_timing.tcl $(VIEW_UNCONSTRAINED)
	mkdir -p $(@D)
	rm -f $@.tmp
	status=0; for mode in func func_1600 shift; do for corner in slow fast; do \
	  log=$*/view_checks/$${mode}_$$corner.log; \
	  $(VIEW_ENV) VIEW_DIR=$*/views VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_UNCONSTRAINED=$(VIEW_UNCONSTRAINED) \
	    sta -no_init -no_splash -exit scripts/view_timing.tcl > $$log 2>&1 \
	    || { grep -v '^Warning 1212' $$log | tail -3; status=1; }; \
	  grep '^view timing:' $$log >> $@.tmp; done; done; \
	  test $$status = 0 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@ && cat $@

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

early: $(BUILD_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.def

check: $(BUILD_DIR)/placed.def $(BUILD_DIR)/final.def
	python3 scripts/check_floorplan.py $(BUILD_DIR)/placed.def
	python3 scripts/check_floorplan.py $(BUILD_DIR)/final.def

ci:
	bash scripts/ci.sh

# the whole sign-off: every check of the command, then the project's own scripts
# both revisions from the sources: the base to GDS with its whole sign-off under both grades and its
# own checks, then the clipped-snapshot layout on the base's routed database with its own. Every step
# runs, and the status fails if any one did.
SIGNOFF_BASE_CONFIGS = kinkajou kinkajou_1600
SIGNOFF_ECO_CONFIGS = kinkajou_eco kinkajou_eco_1600

SIGNOFF_BASE_CHECKS = check grid equivalence scan-sim xprop-sim eco-bench gate-count
SIGNOFF_ECO_CHECKS = eco-check eco-equivalence eco-scan-sim

# the four runs go one after another on all of SIGNOFF_JOBS. SIGNOFF_SIDE_BY_SIDE=1 runs the two grades
# of a revision side by side on half the jobs each; two timing runs so, beside a layout, filled the
# machine's 47 GB, so it is not the default.
SIGNOFF_SIDE_BY_SIDE ?= 0
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs, after a change that moves the figures
SIGNOFF_ARGS ?=
SIGNOFF_RUN_JOBS = $(if $(filter 1,$(SIGNOFF_SIDE_BY_SIDE)),$(shell expr $(SIGNOFF_JOBS) / 2),$(SIGNOFF_JOBS))

# signoff_runs FOLDER CONFIGS: each log in FOLDER/logs, each exit status in FOLDER/signoff_CONFIG.status
define signoff_runs
rm -f $(foreach config,$(2),$(1)/signoff_$(config).status)
for config in $(2); do \
	  ( signoff run signoff/$$config.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) > $(1)/logs/8_signoff_$$config.log 2>&1; \
	    echo $$? > $(1)/signoff_$$config.status ) & \
	  test $(SIGNOFF_SIDE_BY_SIDE) = 1 || wait; done; wait
for config in $(2); do echo "== $$config"; tail -n 45 $(1)/logs/8_signoff_$$config.log; done
endef

# make runs every line that calls make even under -n, so those lines hold nothing else that works
signoff: final views
	rm -f $(BUILD_DIR)/checks.failed
	$(call signoff_runs,$(BUILD_DIR),$(SIGNOFF_BASE_CONFIGS))
	for step in $(SIGNOFF_BASE_CHECKS); do \
	  $(MAKE) $$step || { echo "signoff: $$step failed"; touch $(BUILD_DIR)/checks.failed; }; done
	$(MAKE) stepping eco-views
	$(call signoff_runs,$(ECO_BUILD_DIR),$(SIGNOFF_ECO_CONFIGS))
	for step in $(SIGNOFF_ECO_CHECKS); do \
	  $(MAKE) $$step || { echo "signoff: $$step failed"; touch $(BUILD_DIR)/checks.failed; }; done
	status=0; for config in $(SIGNOFF_BASE_CONFIGS) $(SIGNOFF_ECO_CONFIGS); do \
	  case $$config in *_eco*) folder=$(ECO_BUILD_DIR);; *) folder=$(BUILD_DIR);; esac; \
	  result=$$(cat $$folder/signoff_$$config.status 2>/dev/null || echo "not run"); \
	  echo "signoff: $$config exit $$result"; test "$$result" = 0 || status=1; done; \
	  test ! -e $(BUILD_DIR)/checks.failed -a $$status = 0

# the clipped-snapshot revision: its RTL and bench are patches applied to a copy
ECO_DIR = build/eco_rtl
ECO_PATCHES = eco/clip_reject.patch eco/clip_reject_bench.patch

eco-rtl: $(ECO_DIR)/patched

$(ECO_DIR)/patched: $(RTL_SOURCES) $(wildcard tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 -s < $$patch || exit 1; done
	touch $@

# the clipped-snapshot layout, a patch of the routed base, which is read but never rebuilt here. The
# stepping changes only wires and vias, on the base's spare cells; the all-layer change adds, moves
# and sizes cells, and is kept as the fallback.
ECO_RTL = $(addprefix $(ECO_DIR)/,$(RTL_SOURCES))

stepping: $(ECO_BUILD_DIR)/final.gds $(ECO_BUILD_DIR)/stepping_slack.txt
	cat $(ECO_BUILD_DIR)/eco_report.txt
	@echo "func slack of the stepping (corner, setup and hold in ps):"; cat $(ECO_BUILD_DIR)/stepping_slack.txt

eco: $(CELLS_BUILD_DIR)/final.gds
	cat $(CELLS_BUILD_DIR)/eco_report.txt
	grep -hE '^(hold pins|hold edits|reroute):' $(CELLS_BUILD_DIR)/logs/5_2_hold_pins.log \
	  $(CELLS_BUILD_DIR)/logs/5_3_hold_route.log | grep -v 'nets:'

$(ECO_BUILD_DIR)/rtl.f: $(ECO_DIR)/patched
	mkdir -p $(ECO_BUILD_DIR)/logs
	printf '%s\n' $(abspath $(ECO_RTL)) > $@

# checksums of the base's layout and netlist, rewritten only when they change, so that a new base
# reruns the patch and a base rewritten with the same content does not. Each make writes its own
# temporary file, since CI runs two checks of the revision side by side.
$(ECO_BUILD_DIR)/base.id: FORCE
	@test -f $(BUILD_DIR)/5_route.odb -a -f $(BUILD_DIR)/final.def -a -f $(BUILD_DIR)/final.v \
	  || { echo "eco: no routed base in $(BUILD_DIR); run make route first" >&2; exit 1; }
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_BUILD_DIR)/patch.txt: $(ECO_BUILD_DIR)/synth.v $(ECO_BUILD_DIR)/base.id scripts/eco_patch.py
	python3 scripts/eco_patch.py --base $(BUILD_DIR)/final.v --new $< --liberty $(CELL_LIBS) $(MACRO_LIBS) \
	  --macros $(MACROS) --output $@.tmp > $(ECO_BUILD_DIR)/logs/eco_patch.log 2>&1 \
	  || { tail -30 $(ECO_BUILD_DIR)/logs/eco_patch.log; exit 1; }
	mv $@.tmp $@
	cat $(ECO_BUILD_DIR)/logs/eco_patch.log

# checks of the patched layout, with the base's rules pointed at its folder. The flags keep make
# from rebuilding the patched database or netlist as if they were a base of their own. LAST_DB is
# named because the newest database would otherwise fall back to a placement in a dry run.
ECO_OVERRIDES = BUILD_DIR=$(ECO_BUILD_DIR) RTL_SOURCES="$(ECO_RTL)" RTL_LIST=$(ECO_BUILD_DIR)/rtl.f \
  LAST_DB=$(ECO_BUILD_DIR)/5_route.odb -o $(ECO_BUILD_DIR)/5_route.odb -o $(ECO_BUILD_DIR)/synth.v

# the floorplan against the base, and the spare flip-flops that the stepping renamed against those that
# its configurations exempt from the frozen check
eco-check: $(ECO_BUILD_DIR)/final.def $(ECO_BUILD_DIR)/eco_report.txt
	python3 scripts/check_floorplan.py $< --base $(BUILD_DIR)/final.def
	python3 scripts/spare_exceptions.py $(ECO_BUILD_DIR)/eco_report.txt $(SIGNOFF_ECO_CONFIGS:%=signoff/%.toml) \
	  --base $(BUILD_DIR)/final.def

eco-equivalence: $(ECO_BUILD_DIR)/5_route.odb
	$(MAKE) equivalence $(ECO_OVERRIDES)

eco-scan-sim: $(ECO_BUILD_DIR)/5_route.odb
	$(MAKE) scan-sim $(ECO_OVERRIDES)

FORCE:

clean:
	rm -rf $(BUILD_DIR)

# the clipped-snapshot folder has its own list of the patched copy above
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_BUILD_DIR)))
$(BUILD_DIR)/rtl.f: $(RTL_SOURCES) | $(BUILD_DIR)/logs
	printf '%s\n' $(abspath $(RTL_SOURCES)) > $@
endif

include tools/tools.mk
include tools/eco.mk
