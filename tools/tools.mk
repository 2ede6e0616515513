# synthesis runs gatesyn, layout runs laypnr. Each rule logs under $(BUILD_DIR)/logs.

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(abspath $(BUILD_DIR)) FLOW_DIR=$(CURDIR)/flow \
  SDC_DIR=$(CURDIR)/constraints FLOW_SDC=$(CURDIR)/$(FLOW_SDC) SCRIPTS_DIR=$(CURDIR)/scripts NUM_THREADS=$(NUM_THREADS)

# base flow, RTL to routed database
# a make pointed at the clipped-snapshot folder reads none of it, so that folder's netlist and
# database come from eco.mk alone and are never resynthesized or rerouted from scratch
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_BUILD_DIR)))

$(BUILD_DIR)/synth.v: $(RTL_LIST) $(RTL_SOURCES) $(FLOW_SDC) tools/synth.tcl | $(BUILD_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SDC=$(CURDIR)/$(FLOW_SDC) \
	  $(SYNTH_TOOL) tools/synth.tcl $(RTL_LIST) $@.tmp $(NUM_THREADS) > $(BUILD_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@
	grep -E 'FLOW-040|Chip area' $(BUILD_DIR)/logs/1_synth.log

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/synth.v $(FLOORPLAN_SCRIPTS) | $(BUILD_DIR)/logs
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/floorplan.tcl > $(BUILD_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/2_floorplan.log; exit 1; }

# static drop of the floorplan's grid under the current estimate
$(BUILD_DIR)/grid_check.log: $(BUILD_DIR)/2_floorplan.odb flow/grid_check.tcl flow/settings.tcl | $(BUILD_DIR)/logs
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/grid_check.tcl > $(BUILD_DIR)/logs/2_grid_check.log 2>&1; \
	  status=$$?; grep 'grid check' $(BUILD_DIR)/logs/2_grid_check.log || tail -20 $(BUILD_DIR)/logs/2_grid_check.log; \
	  test $$status -eq 0 && cp $(BUILD_DIR)/logs/2_grid_check.log $@

$(BUILD_DIR)/3_place.odb $(BUILD_DIR)/placed.def &: $(BUILD_DIR)/2_floorplan.odb $(PLACE_SCRIPTS) | $(BUILD_DIR)/logs
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/place.tcl > $(BUILD_DIR)/logs/3_place.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/3_place.log; exit 1; }

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(CTS_SCRIPTS) | $(BUILD_DIR)/logs
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/cts.tcl > $(BUILD_DIR)/logs/4_cts.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/4_cts.log; exit 1; }

$(BUILD_DIR)/5_1_route.odb: $(BUILD_DIR)/4_cts.odb $(ROUTE_SCRIPTS) | $(BUILD_DIR)/logs
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/route.tcl > $(BUILD_DIR)/logs/5_route.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/5_route.log; exit 1; }

# hold fix on the routed database: the inputs under the margin on extracted wires, then a buffer
# before each and an incremental reroute, which writes the final database, DEF and netlist
$(BUILD_DIR)/hold_pins.txt: $(BUILD_DIR)/5_1_route.odb $(HOLD_SCRIPTS) | $(BUILD_DIR)/logs
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/hold_pins.tcl > $(BUILD_DIR)/logs/5_2_hold_pins.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/5_2_hold_pins.log; exit 1; }
	grep '^hold pins:' $(BUILD_DIR)/logs/5_2_hold_pins.log | tail -4

$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/hold_pins.txt $(REROUTE_SCRIPTS) flow/hold_edits.tcl | $(BUILD_DIR)/logs
	$(LAYOUT_ENV) REROUTE_IN=5_1_route.odb REROUTE_OUT='5_route.odb final.def final.v' \
	  REROUTE_EDITS=$(CURDIR)/flow/hold_edits.tcl $(LAYOUT_TOOL) -exit flow/reroute.tcl > $(BUILD_DIR)/logs/5_3_hold_route.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/5_3_hold_route.log; exit 1; }
	grep -E '^(hold edits|reroute):' $(BUILD_DIR)/logs/5_3_hold_route.log | grep -v 'nets:'

endif

# incremental reroute of the routed database: the nets named in REROUTE_NETS, those at markers and
# those that the edit script in REROUTE_EDITS touches
$(BUILD_DIR)/5_reroute.odb: $(BUILD_DIR)/5_route.odb $(REROUTE_SCRIPTS) $(REROUTE_EDITS) | $(BUILD_DIR)/logs
	$(LAYOUT_ENV) REROUTE_NETS='$(REROUTE_NETS)' REROUTE_EDITS=$(abspath $(REROUTE_EDITS)) \
	  $(LAYOUT_TOOL) -exit flow/reroute.tcl > $(BUILD_DIR)/logs/5_reroute.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/5_reroute.log; exit 1; }

# views of a revision, from the routed database in its build folder: one layout session a corner, then
# one a mode for the standalone constraints
VIEW_ENV = $(LAYOUT_ENV) BUILD_DIR=$(abspath $*)

%/views/$(DESIGN)_slow.lib %/views/$(DESIGN)_slow.spef %/views/$(DESIGN).lef &: %/5_route.odb $(VIEW_SCRIPTS)
	mkdir -p $*/views $*/logs
	$(VIEW_ENV) VIEW_CORNER=slow $(LAYOUT_TOOL) -exit flow/views.tcl > $*/logs/7_views_slow.log 2>&1 \
	  || { tail -30 $*/logs/7_views_slow.log; exit 1; }

%/views/$(DESIGN)_fast.lib %/views/$(DESIGN)_fast.spef &: %/5_route.odb $(VIEW_SCRIPTS)
	mkdir -p $*/views $*/logs
	$(VIEW_ENV) VIEW_CORNER=fast $(LAYOUT_TOOL) -exit flow/views.tcl > $*/logs/7_views_fast.log 2>&1 \
	  || { tail -30 $*/logs/7_views_fast.log; exit 1; }

%/views/func.sdc: %/5_route.odb %/views/$(DESIGN)_slow.spef %/views/$(DESIGN)_fast.spef constraints/func.sdc $(VIEW_SDC_SCRIPTS)
	$(VIEW_ENV) VIEW_MODE=func $(LAYOUT_TOOL) -exit flow/view_sdc.tcl > $*/logs/7_views_func.log 2>&1 \
	  || { tail -30 $*/logs/7_views_func.log; exit 1; }

%/views/func_1600.sdc: %/5_route.odb %/views/$(DESIGN)_slow.spef %/views/$(DESIGN)_fast.spef constraints/func_1600.sdc $(VIEW_SDC_SCRIPTS)
	$(VIEW_ENV) VIEW_MODE=func_1600 $(LAYOUT_TOOL) -exit flow/view_sdc.tcl > $*/logs/7_views_func_1600.log 2>&1 \
	  || { tail -30 $*/logs/7_views_func_1600.log; exit 1; }

%/views/shift.sdc: %/5_route.odb %/views/$(DESIGN)_slow.spef %/views/$(DESIGN)_fast.spef constraints/shift.sdc $(VIEW_SDC_SCRIPTS)
	$(VIEW_ENV) VIEW_MODE=shift $(LAYOUT_TOOL) -exit flow/view_sdc.tcl > $*/logs/7_views_shift.log 2>&1 \
	  || { tail -30 $*/logs/7_views_shift.log; exit 1; }

$(BUILD_DIR)/logs:
	mkdir -p $@

# scan shift, four-state and gate count simulations run poppy, equivalence runs eqcheck against gatesyn's reference

SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,\
  $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MODELS = $(wildcard models/*.v)

# the newest layout database, written out as a netlist
LAST_DB ?= $(or $(lastword $(sort $(wildcard $(BUILD_DIR)/[3-9]_*.odb))),$(BUILD_DIR)/3_place.odb)
NETLIST_DIR = $(BUILD_DIR)/netlists
LAST_NETLIST ?= $(NETLIST_DIR)/$(notdir $(LAST_DB:.odb=.v))

$(NETLIST_DIR)/%.v: $(BUILD_DIR)/%.odb scripts/write_netlist.tcl | $(BUILD_DIR)/logs
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@).tmp $(LAYOUT_TOOL) -exit scripts/write_netlist.tcl \
	  > $(BUILD_DIR)/logs/netlist_$*.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/netlist_$*.log; exit 1; }
	mv $@.tmp $@

.PHONY: scan-sim xprop-sim equivalence

# scan shift through every chain
SCAN_NETLIST ?= $(LAST_NETLIST)
SCAN_CHAINS = 17
SCAN_DIR = $(BUILD_DIR)/scan_sim

$(SCAN_DIR)/cells.v: scripts/cell_models.sh
	mkdir -p $(@D)
	scripts/cell_models.sh $@ $(CELL_LIBS)

scan-sim: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v scripts/scan_chains.py tests/scan/scan_tb.sv $(MODELS)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(MODELS) --chains $(SCAN_CHAINS) \
	  --output $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/chains.txt
	$(SIMULATOR) sim --top scan_tb --timescale 1ps/1ps -nospecify --threads $(NUM_THREADS) -I $(SCAN_DIR) \
	  tests/scan/scan_tb.sv $(SCAN_NETLIST) -v $(SCAN_DIR)/cells.v $(addprefix -v ,$(MODELS)) \
	  > $(SCAN_DIR)/scan_sim.log 2>&1 || { grep -E 'chain|ERROR|rror' $(SCAN_DIR)/scan_sim.log | head -40; exit 1; }
	grep 'scan shift: all $(SCAN_CHAINS) chains passed' $(SCAN_DIR)/scan_sim.log

# four-state run of the RTL from an unknown start
XPROP_SOURCES ?= $(RTL_SOURCES)
XPROP_DIR = $(BUILD_DIR)/xprop_sim

xprop-sim: $(XPROP_SOURCES) $(MODELS) tests/xprop/xprop_tb.sv
	mkdir -p $(XPROP_DIR)
	$(SIMULATOR) sim --top xprop_tb --timescale 1ps/1ps --threads $(NUM_THREADS) --seed 1 \
	  $(XPROP_SOURCES) $(MODELS) tests/xprop/xprop_tb.sv \
	  > $(XPROP_DIR)/xprop_sim.log 2>&1 || { tail -20 $(XPROP_DIR)/xprop_sim.log; exit 1; }
	grep 'four-state run' $(XPROP_DIR)/xprop_sim.log

# memory clock gates: pulses at every macro clock pin of the four memory units against the schedule
# of their unit benches. GATE_COUNT_SOURCE may point at a copy holding its own rtl/, models/ and tests/.
GATE_COUNT_UNITS = accumulator capture window_fft eigen_osnr
GATE_COUNT_SOURCE ?= .
GATE_COUNT_DIR ?= $(BUILD_DIR)/gate_count

gate-count:
	mkdir -p $(GATE_COUNT_DIR)
	status=0; for unit in $(GATE_COUNT_UNITS); do \
	  log=$(abspath $(GATE_COUNT_DIR))/$$unit.log; \
	  ( cd $(GATE_COUNT_SOURCE) && $(SIMULATOR) sim -f tests/gates/$$unit.f --top $${unit}_gate_tb \
	    --timescale 1ns/1ps --threads $(NUM_THREADS) --seed 1 ) > $$log 2>&1 || status=1; \
	  grep -E '^ERROR' $$log | head -10; \
	  grep '^gate count:' $$log || { tail -5 $$log; status=1; }; \
	  grep -q "^gate count: $$unit PASS" $$log || status=1; \
	done; test $$status = 0 && echo "gate count: all $(words $(GATE_COUNT_UNITS)) units PASS"; exit $$status

.PHONY: gate-count

# unit benches of the RTL, each on its own file list and seed 1, with a log a unit in unit_benches/ of
# the build folder. Every bench runs, and the target fails if one exits non-zero or lacks its PASS line.
# UNIT_BENCH_SOURCE names a folder with its own rtl/, models/ and tests/ to run them on a copy.
UNIT_BENCHES = accumulator:accumulator_tb capture:capture_tb eigen:eigen_tb fft:window_fft_tb ring:ring_tb
UNIT_BENCH_SOURCE ?= .
UNIT_BENCH_DIR ?= $(BUILD_DIR)/unit_benches

unit-benches:
	mkdir -p $(UNIT_BENCH_DIR)
	status=0; for bench in $(UNIT_BENCHES); do \
	  unit=$${bench%%:*}; log=$(abspath $(UNIT_BENCH_DIR))/$$unit.log; \
	  ( cd $(UNIT_BENCH_SOURCE) && $(SIMULATOR) sim -f tests/$$unit/files.f --top $${bench#*:} \
	    --timescale 1ns/1ps --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) --seed 1 ) > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result = 0 ] && grep -qE '^(BENCH|[a-z_]+_tb) PASS' $$log; then echo "unit bench: $$unit PASS"; \
	  else echo "unit bench: $$unit FAIL (exit $$result)"; grep -E 'FAIL|ERROR|rror' $$log | head -5; status=1; fi; \
	done; test $$status = 0 && echo "unit benches: all $(words $(UNIT_BENCHES)) PASS"; exit $$status

.PHONY: unit-benches

# equivalence of the last netlist with the RTL. eqcheck refuses paths through the build link and
# inputs in its own folder, so it runs in the resolved folder with the inputs in in/.
EQUIVALENCE_NETLIST ?= $(LAST_NETLIST)
EQUIVALENCE_DIR = $(BUILD_DIR)/eqcheck
EQUIVALENCE_WALL = 3600

equivalence: $(EQUIVALENCE_NETLIST) $(BUILD_DIR)/synth.v $(RTL_SOURCES) tools/equivalence.yaml
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/reference.findings -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_SOURCES) \
	  > $(BUILD_DIR)/logs/reference.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/reference.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
	  $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/in/netlist.v
	! grep -q 'output.*scan_out' $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(BUILD_DIR)/synth_stages $(EQUIVALENCE_DIR)/in/stages
	libraries=$$(printf "'%s', " $(CELL_LIBS) $(MACRO_LIBS)); \
	  sed -e "s|@LIBERTY@|[$${libraries%, }]|" -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(NUM_THREADS)|' \
	  -e 's|@WALL@|$(EQUIVALENCE_WALL)|' tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1 \
	  || { status=$$?; tail -20 equivalence.log; echo "equivalence: exit $$status" >&2; exit 1; }
	tail -3 $(EQUIVALENCE_DIR)/equivalence.log

# the clipped-snapshot revision's bench, five runs in the simulator on the patched copy
ECO_BENCH_RUNS = thresholds stuck sticky base pause

eco-bench: $(ECO_DIR)/patched
	cd $(ECO_DIR) && for run in $(ECO_BENCH_RUNS); do \
	  $(SIMULATOR) sim --top kinkajou_clip_tb --timescale 1ns/1ps --threads $(NUM_THREADS) --seed 1 \
	    $(abspath $(MODELS)) $$(ls rtl/*_pkg.sv) $$(ls rtl/*.sv | grep -v _pkg) tb/kinkajou_model.sv \
	    tb/kinkajou_clip_tb.sv +test=$$run +period_ns=0.714 > $$run.log 2>&1; \
	  tail -n 1 $$run.log; grep -q '^BENCH PASS' $$run.log || exit 1; done

.PHONY: eco-bench

# setup paths by class under another core period, on a routed database or a synthesized netlist that
# is only read. CLASS_DIR takes the extraction and reports, so the build folder is left as it is.
CLASS_DB ?= $(BUILD_DIR)/5_route.odb
CLASS_SDC ?= constraints/func_1600.sdc
CLASS_DIR ?= $(BUILD_DIR)/path_classes
CLASS_MARGIN ?= 100
CLASS_SPEF ?=
CLASS_NETLIST ?=
CLASS_CORNER ?= slow
CLASS_SIGNOFF ?=
CLASS_WATCH ?=

path-classes:
	@test -f $(or $(CLASS_NETLIST),$(CLASS_DB)) || { echo "path classes: no $(or $(CLASS_NETLIST),$(CLASS_DB))" >&2; exit 1; }
	mkdir -p $(CLASS_DIR)
	$(LAYOUT_ENV) CLASS_DB=$(abspath $(CLASS_DB)) CLASS_SDC=$(abspath $(CLASS_SDC)) \
	  CLASS_DIR=$(abspath $(CLASS_DIR)) CLASS_MARGIN=$(CLASS_MARGIN) CLASS_SPEF=$(CLASS_SPEF) \
	  CLASS_CORNER=$(CLASS_CORNER) CLASS_NETLIST=$(if $(CLASS_NETLIST),$(abspath $(CLASS_NETLIST))) \
	  $(LAYOUT_TOOL) -exit scripts/path_classes.tcl > $(CLASS_DIR)/path_classes.log 2>&1 \
	  || { tail -30 $(CLASS_DIR)/path_classes.log; exit 1; }
	python3 scripts/path_classes.py $(CLASS_DIR) $(if $(CLASS_SIGNOFF),--signoff $(CLASS_SIGNOFF)) \
	  $(if $(CLASS_WATCH),--watch $(foreach pattern,$(CLASS_WATCH),'$(pattern)')) \
	  > $(CLASS_DIR)/classes.txt || { cat $(CLASS_DIR)/classes.txt; exit 1; }
	cat $(CLASS_DIR)/classes.txt

.PHONY: path-classes

# latency probe: the top-level testbench on the re-pipelined and faulty copies of tests/cases/, every
# run at the periods of both grades, four runs of one thread side by side. LATENCY_PROBE_TB names
# the bench folder, and latency-probe-report prints the table without judging it.
LATENCY_PROBE_TB ?= tb
LATENCY_PROBE_DESIGN ?= design.json
LATENCY_PROBE_CASES ?= tests/cases/cases.txt
LATENCY_PROBE_DIR ?= build/latency_probe
LATENCY_PROBE_PERIODS = 0.714 0.625
LATENCY_PROBE_TIMEOUT = 120

latency-probe latency-probe-report:
	python3 scripts/latency_probe.py --cases $(LATENCY_PROBE_CASES) --bench $(LATENCY_PROBE_TB) \
	  --design $(LATENCY_PROBE_DESIGN) --out $(LATENCY_PROBE_DIR) --periods $(LATENCY_PROBE_PERIODS) \
	  --jobs 4 --timeout $(LATENCY_PROBE_TIMEOUT) $(if $(filter latency-probe-report,$@),--report-only) \
	  -- $(SIMULATOR) sim --top kinkajou_tb --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1

.PHONY: latency-probe latency-probe-report

# setup slack of the flow's timing view against sign-off's, endpoint by endpoint. TIMER_SIGNOFF is
# sign-off's listing of func at SS (timing/func/SS/sta.tsv in its output folder), TIMER_WIRES the view
# of a stage (extracted, global_route or placement), TIMER_SPEF another extraction of the same layout.
TIMER_DB ?= $(BUILD_DIR)/5_route.odb
TIMER_SIGNOFF ?=
TIMER_WIRES ?= extracted
TIMER_SPEF ?=
TIMER_NEAR ?= 50
TIMER_DIR ?= $(BUILD_DIR)/timer_$(TIMER_WIRES)

timer-agreement:
	@test -f $(TIMER_DB) || { echo "timer agreement: no $(TIMER_DB)" >&2; exit 1; }
	@test -f "$(TIMER_SIGNOFF)" || { echo "timer agreement: no sign-off listing '$(TIMER_SIGNOFF)'" >&2; exit 1; }
	mkdir -p $(TIMER_DIR)
	$(LAYOUT_ENV) TIMER_DB=$(abspath $(TIMER_DB)) TIMER_DIR=$(abspath $(TIMER_DIR)) TIMER_WIRES=$(TIMER_WIRES) \
	  TIMER_SPEF=$(if $(TIMER_SPEF),$(abspath $(TIMER_SPEF))) \
	  $(LAYOUT_TOOL) -exit scripts/timer_endpoints.tcl > $(TIMER_DIR)/timer.log 2>&1 \
	  || { tail -20 $(TIMER_DIR)/timer.log; exit 1; }
	python3 scripts/timer_agreement.py $(TIMER_DIR)/endpoints.txt $(TIMER_SIGNOFF) --near $(TIMER_NEAR) \
	  --label "$(TIMER_DB), $(TIMER_WIRES) wires" > $(TIMER_DIR)/agreement.txt || { cat $(TIMER_DIR)/agreement.txt; exit 1; }
	cat $(TIMER_DIR)/agreement.txt

.PHONY: timer-agreement
