# Meldorf-IWF implementation flow

include flow/config.mk

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad
STAGE    := flow/stage.sh
B        := $(BUILD_DIR)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(SDC_FUNC_OPT10) $(SDC_FUNC_OPT7) $(SDC_SCAN_SHIFT)
SDC_ALL   := $(sort $(SDC_FILES) $(wildcard $(dir $(SDC_FUNC_OPT10))*.sdc))
TOOL_VERSIONS := $(shell $(YOSYS) -V; $(OPENROAD) -version 2>/dev/null)

export DESIGN NUM_CONTEXTS THREADS BUILD_DIR RTL_FILES TOOL_VERSIONS
export PLATFORM_DIR TECH_LEF MACRO_MASTER MACRO_LEF MACRO_LIB SITE
export SYNTH_LIBS SYNTH_DFF_LIB SYNTH_CLOCK_PS SYNTH_KEEP CLOCK_GATE_CELL CLOCK_GATE_MIN
export TIE_HI TIE_LO PASS_BUFFER ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF ADDER_EXTRA_MAP DONT_USE
export CELL_LEFS SLOW_LIBS FAST_LIBS TYP_LIBS
export DIE_WIDTH DIE_HEIGHT CORE_UTIL ASPECT CORE_MARGIN MACRO_CHANNEL MACRO_HALO PAIR_PREFIX TAP_CELL TAP_DISTANCE
export PIN_LAYER_H PIN_LAYER_V PIN_TABLE M7_KEEP_FRACTION M7_STRIPE_COUNT MIN_LAYER MAX_LAYER
export PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PAIR_PITCH PDN_M8_PITCH PDN_M8_OFFSET PDN_M9_PITCH
export SCAN_CHAINS SCAN_MAX_FLOPS SCAN_EXCLUDE SCAN_DOMAINS
export REPAIR_MODES CLOCK_PORTS PORT_BUFFER PLACE_DENSITY CELL_PAD_SITES SCAN_EN_TREE SETUP_MARGIN_PS REPAIR_TNS_PCT MAX_SLVT_PCT CLOCK_WIRE_LAYER
export SDC_FUNC_OPT10 SDC_FUNC_OPT7 SDC_SCAN_SHIFT
export LANE_DUTY_SEARCH LANE_DUTY_INSERTION_PS LANE_DUTY_SKEW_PS LANE_DUTY_SLEW_PS
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_PORT_BUFFER CTS_MACRO_BUFFER CTS_CORE_TREE_VT CTS_CORE_TREE_GATES CTS_LEAF_BUFFER CTS_GATE_FLOPS CTS_GATE_SPAN CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN_PS HOLD_BUFFER_PCT
export ROUTE_MIN_LAYER CLOCK_MIN_LAYER ROUTE_ADJUSTMENT ROUTE_END_ITER FILL_CELLS RCX_RULES POWER_SOURCE_LAYER POWER_SOURCE_PITCH POWER_SOURCES

# Settings that each stage's hash covers
settings = $(foreach v,$(1),$(v)=$($(v));)
SYNTH_SETTINGS := DESIGN NUM_CONTEXTS RTL_FILES SYNTH_LIBS SYNTH_DFF_LIB SYNTH_CLOCK_PS SYNTH_KEEP \
  CLOCK_GATE_CELL CLOCK_GATE_MIN TIE_HI TIE_LO PASS_BUFFER ABC_DRIVER ABC_LOAD_FF DONT_USE
FLOORPLAN_SETTINGS := TECH_LEF CELL_LEFS MACRO_LEF SLOW_LIBS DIE_WIDTH DIE_HEIGHT CORE_MARGIN \
  MACRO_CHANNEL MACRO_HALO PAIR_PREFIX TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V PIN_TABLE \
  M7_KEEP_FRACTION M7_STRIPE_COUNT MIN_LAYER MAX_LAYER
PDN_SETTINGS := PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PAIR_PITCH PDN_M8_PITCH PDN_M8_OFFSET PDN_M9_PITCH
SCAN_SETTINGS := SCAN_EXCLUDE
STITCH_SETTINGS := SCAN_CHAINS SCAN_MAX_FLOPS SCAN_EXCLUDE SCAN_DOMAINS
PLACE_SETTINGS := SLOW_LIBS PIN_TABLE PLACE_DENSITY CELL_PAD_SITES SETUP_MARGIN_PS MAX_SLVT_PCT CLOCK_WIRE_LAYER DONT_USE THREADS
REPAIR_SETTINGS := $(PLACE_SETTINGS) REPAIR_MODES CLOCK_PORTS PORT_BUFFER REPAIR_TNS_PCT SCAN_EN_TREE

COMMON_TCL := flow/common.tcl
HOLD_SESSION = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/hold.tcl

.PHONY: all synth floorplan pdn scan_replace global_place scan_stitch place scan_reorder lane_duty check ci-flow check-constraints check-fails clean-flow

all: check

# Stages
synth:
	@STAGE_SETTINGS='$(call settings,$(SYNTH_SETTINGS))' $(STAGE) synth $(B)/synth.v \
	  flow/synth.tcl flow/synth_report.py $(ABC_SCRIPT) $(RTL_FILES) -- \
	  sh -c '$(YOSYS) -q -l $(B)/logs/synth.yosys.log -c flow/synth.tcl && \
	         $(PYTHON) flow/synth_report.py $(B)/synth.v $(B)/reports/synth_units.txt'

floorplan: synth
	@STAGE_SETTINGS='$(call settings,$(FLOORPLAN_SETTINGS))' $(STAGE) floorplan $(B)/floorplan.odb \
	  $(B)/synth.hash $(COMMON_TCL) flow/pins.tcl flow/floorplan.tcl $(PIN_TABLE) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/floorplan.tcl

pdn: floorplan
	@STAGE_SETTINGS='$(call settings,$(PDN_SETTINGS))' $(STAGE) pdn $(B)/pdn.odb \
	  $(B)/floorplan.hash $(COMMON_TCL) flow/pdn.tcl flow/pdn_grid.tcl -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/pdn.tcl

scan_replace: pdn
	@STAGE_SETTINGS='$(call settings,$(SCAN_SETTINGS))' $(STAGE) scan_replace $(B)/scan_replace.odb \
	  $(B)/pdn.hash $(COMMON_TCL) flow/scan_replace.tcl -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scan_replace.tcl

global_place: scan_replace
	@STAGE_SETTINGS='$(call settings,$(PLACE_SETTINGS))' $(STAGE) global_place $(B)/global_place.odb \
	  $(B)/scan_replace.hash $(COMMON_TCL) flow/pins.tcl flow/global_place.tcl $(PIN_TABLE) $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/global_place.tcl

scan_stitch: global_place
	@STAGE_SETTINGS='$(call settings,$(STITCH_SETTINGS))' $(STAGE) scan_stitch $(B)/scan_stitch.odb \
	  $(B)/global_place.hash $(COMMON_TCL) flow/scan_chains.tcl flow/scan_stitch.tcl -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scan_stitch.tcl

place: scan_stitch
	@STAGE_SETTINGS='$(call settings,$(REPAIR_SETTINGS))' $(STAGE) place $(B)/place.odb \
	  $(B)/scan_stitch.hash $(COMMON_TCL) flow/reports.tcl flow/fanout_tree.tcl flow/place.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/place.tcl

# Clock trees, repair and routing
CTS_SETTINGS := CELL_PAD_SITES SCAN_EN_TREE CTS_BUFFERS CTS_ROOT_BUFFER CTS_PORT_BUFFER CTS_MACRO_BUFFER CTS_CORE_TREE_VT CTS_CORE_TREE_GATES CTS_LEAF_BUFFER CTS_GATE_FLOPS CTS_GATE_SPAN CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER DONT_USE THREADS
LANE_DUTY_SETTINGS := LANE_DUTY_SEARCH LANE_DUTY_INSERTION_PS LANE_DUTY_SKEW_PS LANE_DUTY_SLEW_PS CELL_PAD_SITES THREADS
CTS_REPAIR_SETTINGS := $(REPAIR_SETTINGS) FAST_LIBS HOLD_MARGIN_PS HOLD_BUFFER_PCT
ROUTE_SETTINGS := $(CTS_REPAIR_SETTINGS) ROUTE_MIN_LAYER CLOCK_MIN_LAYER ROUTE_ADJUSTMENT
DETAIL_SETTINGS := ROUTE_MIN_LAYER CLOCK_MIN_LAYER MAX_LAYER ROUTE_END_ITER THREADS
FINISH_SETTINGS := FILL_CELLS RCX_RULES REPAIR_MODES
GDS_SETTINGS := CELL_GDS KLAYOUT_TECH_TEMPLATE GDS_ALLOW_EMPTY TECH_LEF CELL_LEFS MACRO_LEF

clock_tree: place
	@STAGE_SETTINGS='$(call settings,$(CTS_SETTINGS))' $(STAGE) clock_tree $(B)/clock_tree.odb \
	  $(B)/place.hash $(COMMON_TCL) flow/fanout_tree.tcl flow/clock_tree.tcl flow/clock_tree_vt.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/clock_tree.tcl

# Restitch the chains leaf by leaf, which spares most of the shift hold buffers
scan_reorder: clock_tree
	@STAGE_SETTINGS='$(call settings,$(STITCH_SETTINGS))' $(STAGE) scan_reorder $(B)/scan_reorder.odb \
	  $(B)/clock_tree.hash $(COMMON_TCL) flow/scan_chains.tcl flow/scan_reorder.tcl -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scan_reorder.tcl

# Cells of the lane clock paths chosen for equal rise and fall delays
lane_duty: scan_reorder
	@STAGE_SETTINGS='$(call settings,$(LANE_DUTY_SETTINGS))' $(STAGE) lane_duty $(B)/lane_duty.odb \
	  $(B)/scan_reorder.hash $(COMMON_TCL) flow/lane_duty.tcl flow/lane_duty_stage.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lane_duty_stage.tcl

cts_setup: lane_duty
	@STAGE_SETTINGS='$(call settings,$(REPAIR_SETTINGS))' $(STAGE) cts_setup $(B)/cts_setup.odb \
	  $(B)/lane_duty.hash $(COMMON_TCL) flow/reports.tcl flow/cts.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cts.tcl

# Hold repair one mode a session, scan shift first, since it has most of the misses
cts: cts_setup
	@STAGE_SETTINGS='$(call settings,$(CTS_REPAIR_SETTINGS))' $(STAGE) cts $(B)/cts.odb \
	  $(B)/cts_setup.hash $(COMMON_TCL) flow/reports.tcl flow/hold.tcl $(SDC_ALL) -- \
	  sh -c 'HOLD_MODE=scan_shift HOLD_INPUT=cts_setup HOLD_OUTPUT=hold_scan_shift $(HOLD_SESSION) && \
	         HOLD_MODE=func_opt10 HOLD_INPUT=hold_scan_shift HOLD_OUTPUT=hold_func_opt10 $(HOLD_SESSION) && \
	         HOLD_MODE=func_opt7 HOLD_INPUT=hold_func_opt10 HOLD_OUTPUT=cts $(HOLD_SESSION)'

global_route: cts
	@STAGE_SETTINGS='$(call settings,$(ROUTE_SETTINGS))' $(STAGE) global_route $(B)/global_route.odb \
	  $(B)/cts.hash $(COMMON_TCL) flow/reports.tcl flow/global_route.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/global_route.tcl

detailed_route: global_route
	@STAGE_SETTINGS='$(call settings,$(DETAIL_SETTINGS))' $(STAGE) detailed_route $(B)/detailed_route.odb \
	  $(B)/global_route.hash $(COMMON_TCL) flow/detailed_route.tcl -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/detailed_route.tcl

include flow/eco.mk

finish: port_hold
	@STAGE_SETTINGS='$(call settings,$(FINISH_SETTINGS))' $(STAGE) finish $(B)/final.odb \
	  $(B)/port_hold.hash $(COMMON_TCL) flow/reports.tcl flow/finish.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/finish.tcl

# Stream out with the cells' layouts, the macros staying abstracts
stream_out = sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_TEMPLATE) \
	           --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --reference-dir $(1) && \
	         GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/final.def \
	           -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(1)/final.gds \
	           -rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'

gds: finish
	@STAGE_SETTINGS='$(call settings,$(GDS_SETTINGS))' $(STAGE) gds $(B)/final.gds \
	  $(B)/finish.hash -- $(call stream_out,$(B))

.PHONY: clock_tree cts_setup cts global_route detailed_route finish gds

# Pictures for runs/, rewritten from the databases and committed
pictures: finish
	$(OPENROAD) -python -no_splash -exit flow/layout_picture.py $(B)/final.odb runs/layout_final.png
	$(OPENROAD) -python -no_splash -exit flow/congestion_picture.py $(B)/global_route.odb \
	  runs/congestion_global_route.png runs/congestion_global_route.txt

.PHONY: pictures

# Sign-off feed points, regenerated and committed when the grid changes
power-sources: pdn
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/power_sources.tcl

.PHONY: power-sources

# Checks
MODES := func_opt10 func_opt7 scan_shift
CHECK_FLOORPLAN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl
CHECK_CONSTRAINTS = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/check_constraints.tcl

check: place
	CHECK_LEGAL=1 CHECK_DB=$(B)/place.odb CHECK_REPORT=$(B)/reports/check_place.txt $(CHECK_FLOORPLAN)
	$(MAKE) --no-print-directory check-constraints CHECK_DB=$(B)/place.odb

ci-flow: scan_stitch
	CHECK_LEGAL=0 CHECK_DB=$(B)/scan_stitch.odb CHECK_REPORT=$(B)/reports/check_scan_stitch.txt $(CHECK_FLOORPLAN)
	$(MAKE) --no-print-directory check-constraints CHECK_DB=$(B)/scan_stitch.odb
	$(MAKE) --no-print-directory check-fails

# Constraint check of any database, for example CHECK_DB=build/flow/floorplan.odb
check-constraints:
	@status=0; for mode in $(MODES); do \
	  CHECK_MODE=$$mode CHECK_REPORT=$(B)/reports/constraints_$$mode.txt $(CHECK_CONSTRAINTS) || status=1; \
	done; exit $$status

# The checks must miss on a rotated macro and on a constraint that matches nothing
check-fails: scan_stitch
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/break_floorplan.tcl
	@if CHECK_LEGAL=0 CHECK_DB=$(B)/broken.odb CHECK_REPORT=$(B)/reports/check_broken.txt $(CHECK_FLOORPLAN) \
	      > $(B)/logs/check_broken.log 2>&1; then \
	  echo "check-fails: the check passed a rotated macro"; exit 1; \
	elif grep -q '^MISS macro_orient' $(B)/reports/check_broken.txt; then \
	  echo "check-fails: the rotated macro was caught"; grep '^MISS' $(B)/reports/check_broken.txt; \
	else \
	  echo "check-fails: the check failed without naming the macro"; exit 1; \
	fi

	@printf 'source %s\nset_false_path -to [get_ports no_such_port]\n' $(SDC_FUNC_OPT10) > $(B)/broken.sdc
	@if CHECK_MODE=func_opt10 SDC_FUNC_OPT10=$(B)/broken.sdc CHECK_DB=$(B)/scan_stitch.odb \
	      CHECK_REPORT=$(B)/reports/constraints_broken.txt $(CHECK_CONSTRAINTS) > $(B)/logs/constraints_broken.log 2>&1; then \
	  echo "check-fails: the constraint check passed a port that does not exist"; exit 1; \
	elif grep -q 'no_such_port' $(B)/reports/constraints_broken.txt; then \
	  echo "check-fails: the unmatched constraint was caught"; grep '^MISS' $(B)/reports/constraints_broken.txt; \
	else \
	  echo "check-fails: the constraint check failed without naming the port"; exit 1; \
	fi

# Pin table from a placed database, by default release 1.1's global placement
# rebuilt at df6c259 in PIN_TABLE_BUILD
PIN_TABLE_BUILD ?= build/release11/flow
pin-table:
	BUILD_DIR=$(B) PIN_TABLE_DB=$(PIN_TABLE_BUILD)/global_place.odb PIN_TABLE_OUT=flow/pins_release11.txt \
	  PIN_TABLE_FROM="release 1.1's global placement (commit df6c259, 8 threads)" \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/write_pin_table.tcl

.PHONY: pin-table

clean-flow:
	rm -rf $(B)

# Sign-off runs, each in a folder of its own
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/meldorf_iwf.toml
SIGNOFF_OUT    := build/signoff

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function -j $(THREADS)

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(THREADS)

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(THREADS)

early: scan_stitch
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(B)/scan_stitch.odb --out $(SIGNOFF_OUT)/early -j $(THREADS)

# The test command. The flow to scan stitch runs beside the sign-off steps,
# then ci-flow and early run side by side on its database. Every step runs
# and is counted, and its log goes to CI_OUT.
CI_STEPS        := bench unit mutants coverage ci-flow early
CI_FLOW_STEPS   := ci-flow early
CI_OUT          := build/ci
# The flow runs in a folder of its own, because the sign-off steps read
# build/flow/synth.v if it exists and would catch it half written.
CI_FLOW_ARGS     = BUILD_DIR=$(CI_OUT)/flow THREADS=$(CI_FLOW_THREADS)

# Cores of each step, 15 in all
# The flow steps share one count, since the global placement hash covers
# THREADS. Early starts its three audits at once only from 7 cores on. A
# sign-off build compiles the bench's own class on one core for most of its
# time, so bench and coverage get one core, mutants four and the flow the rest.
CI_FLOW_THREADS := 8
CI_THREADS      := bench=1 coverage=1 unit=1 mutants=4
ci_threads       = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(CI_THREADS))),1)

ci:
	@rm -rf $(CI_OUT)/steps && mkdir -p $(CI_OUT)/steps; \
	began=$$(date +%s); \
	echo "== ci: $(CI_STEPS), started at $$(date +%T)"; \
	run() { \
	  name=$$1; shift; start=$$(date +%s); \
	  echo "== ci: $$name started at $$(date +%T) with $$*"; \
	  if $(MAKE) --no-print-directory $$name "$$@" > $(CI_OUT)/$$name.log 2>&1; then result=passed; else result=failed; fi; \
	  end=$$(date +%s); times > $(CI_OUT)/steps/$$name.times; \
	  cpu=$$(awk 'NR == 2 { for (i = 1; i <= 2; i++) { split($$i, t, /[ms]/); sum += 60 * t[1] + t[2] } } END { printf "%d", sum }' $(CI_OUT)/steps/$$name.times); \
	  echo "$$result $$start $$end $$cpu" > $(CI_OUT)/steps/$$name; \
	  { cat $(CI_OUT)/$$name.log; \
	    echo "== ci: $$name $$result at $$(date +%T) after $$((end - start)) s ($$cpu s of processor time)"; } \
	    | flock $(CI_OUT)/steps/print cat; \
	  test $$result = passed; \
	}; \
	$(if $(filter $(CI_FLOW_STEPS),$(CI_STEPS)), \
	( if run scan_stitch $(CI_FLOW_ARGS); then \
	    $(foreach step,$(filter $(CI_FLOW_STEPS),$(CI_STEPS)),run $(step) $(CI_FLOW_ARGS) &) wait; \
	  else \
	    for step in $(filter $(CI_FLOW_STEPS),$(CI_STEPS)); do \
	      echo "== ci: $$step failed as the flow to scan stitch failed"; \
	      echo "failed $$(date +%s) $$(date +%s) 0" > $(CI_OUT)/steps/$$step; \
	    done; \
	  fi ) & ) \
	$(foreach step,$(filter-out $(CI_FLOW_STEPS),$(CI_STEPS)),run $(step) THREADS=$(call ci_threads,$(step)) &) \
	wait; \
	passed=0; failed=0; missed=; \
	{ echo "== ci: step          result   start     end        seconds   processor s"; \
	for step in $(if $(filter $(CI_FLOW_STEPS),$(CI_STEPS)),scan_stitch) $(CI_STEPS); do \
	  if [ -f $(CI_OUT)/steps/$$step ]; then read result start end cpu < $(CI_OUT)/steps/$$step; \
	  else result=failed; start=$$began; end=$$began; cpu=0; fi; \
	  printf '== ci: %-13s %-8s %s  %s  %7d  %12d\n' $$step $$result \
	    "$$(date -d @$$start +%T)" "$$(date -d @$$end +%T)" $$((end - start)) $$cpu; \
	done; \
	echo "== ci: all steps in $$(( $$(date +%s) - began )) s"; } | tee $(CI_OUT)/times.txt; \
	for step in $(CI_STEPS); do \
	  if grep -qs '^passed ' $(CI_OUT)/steps/$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "== ci: failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: bench mutants coverage early ci

# Full sign-off of the routed design, then the project's own checks
# Every check runs even when an earlier one fails, and the target fails if any did
SIGNOFF_SIMS := scan-sim xprop-sim switch-sim

signoff: gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks BENCH_OUT=$(SIGNOFF_OUT)/full || status=1; \
	for sim in $(SIGNOFF_SIMS); do \
	  echo "== signoff: $$sim"; \
	  $(MAKE) --no-print-directory $$sim || { status=1; echo "== signoff: $$sim failed"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: a check failed"; fi; \
	exit $$status

.PHONY: signoff

# Frame timer unit test: 1,152 lane words in exactly 3,125 ns of timer time,
# under trims and syncs
UNIT_OUT := build/unit

unit:
	@mkdir -p $(UNIT_OUT)
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module iwf_frame_timer_tb -Mdir $(UNIT_OUT)/frame_timer \
	  rtl/iwf_pkg.sv rtl/iwf_frame_timer.sv tests/iwf_frame_timer_tb.sv > $(UNIT_OUT)/frame_timer.build.log 2>&1
	$(UNIT_OUT)/frame_timer/Viwf_frame_timer_tb > $(UNIT_OUT)/frame_timer.log 2>&1 || true
	@tail -3 $(UNIT_OUT)/frame_timer.log
	@grep -q '^PASS iwf_frame_timer_tb' $(UNIT_OUT)/frame_timer.log

.PHONY: unit

# Own sign-off checks of the routed design, for the targets that signoff does not measure
CHECK_DB    ?= $(B)/final.odb
# The kit has one extraction rule set, which serves both corners
SPEF_SLOW   ?= $(B)/final.spef
SPEF_FAST   ?= $(B)/final.spef
BENCH_OUT   ?= $(SIGNOFF_OUT)/function
OWN_THREADS ?= 2
OWN_SCRATCH := build/checks
OWN_REPORTS := $(B)/reports
OWN_CHECKS  := own-floorplan own-cells own-clocks own-gate-bound
CLOCK_LIMITS := SKEW_LIMIT_PS=80 INSERTION_LIMIT_PS=350 LANE_INSERTION_LIMIT_PS=400
OWN_OPENROAD = THREADS=$(OWN_THREADS) $(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== own-checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-floorplan:
	@rm -f $(OWN_REPORTS)/own_floorplan.txt
	CHECK_LEGAL=1 CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(OWN_REPORTS)/own_floorplan.txt $(OWN_OPENROAD) flow/check_floorplan.tcl

own-cells:
	@rm -f $(OWN_REPORTS)/own_cells.txt
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(OWN_REPORTS)/own_cells.txt $(OWN_OPENROAD) flow/check_cells.tcl

# Two sessions run at once, each on OWN_THREADS threads
own-clocks:
	@rm -f $(OWN_REPORTS)/own_clocks*.txt
	CHECK_DB=$(CHECK_DB) SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) CHECK_MODES="$(MODES)" CHECK_CORNERS="slow fast" \
	  $(CLOCK_LIMITS) CHECK_REPORT=$(OWN_REPORTS)/own_clocks.txt $(OWN_OPENROAD) flow/check_clocks.tcl

own-gate-bound:
	$(PYTHON) tests/check_gate_bound.py --out $(BENCH_OUT) --report $(OWN_REPORTS)/own_gate_bound.txt

# Clock path trace of the routed design: each stage's latency from the source's
# rising and falling edges, and the spread at every sink (not a pass or fail check)
TRACE_CLOCK  ?= core_clk
TRACE_CORNER ?= slow
TRACE_MODE   ?= func_opt10
TRACE_PINS   ?= latest
TRACE_DERATE ?= 1
TRACE_PATH   ?= $(if $(filter fast,$(TRACE_CORNER)),min,max)
TRACE_NAME   ?= $(TRACE_CLOCK)_$(TRACE_MODE)_$(TRACE_CORNER)

trace-clock:
	@mkdir -p $(OWN_REPORTS)
	TRACE_DB=$(CHECK_DB) TRACE_SPEF=$(if $(filter fast,$(TRACE_CORNER)),$(SPEF_FAST),$(SPEF_SLOW)) \
	  TRACE_LIBS="$(if $(filter fast,$(TRACE_CORNER)),$(FAST_LIBS),$(SLOW_LIBS))" \
	  TRACE_SDC=$($(if $(filter func_opt7,$(TRACE_MODE)),SDC_FUNC_OPT7,$(if $(filter scan_shift,$(TRACE_MODE)),SDC_SCAN_SHIFT,SDC_FUNC_OPT10))) \
	  TRACE_CLOCK=$(TRACE_CLOCK) TRACE_PINS='$(TRACE_PINS)' TRACE_PATH=$(TRACE_PATH) \
	  TRACE_DERATE=$(TRACE_DERATE) TRACE_REPORT=$(OWN_REPORTS)/trace_$(TRACE_NAME).txt $(OWN_OPENROAD) flow/trace_clock.tcl

.PHONY: trace-clock

# Lane clock inverter thresholds tried on a routed database at both corners
# (flow/trials/lane_vt.tcl); LANE_VT_MUX_SS and LANE_VT_MUX_FF give each lane
# mux output's spread in ps from the switchover simulation
LANE_VT_DB     ?= $(B)/final.odb
LANE_VT_SPEF   ?= $(B)/final.spef
LANE_VT_MUX_SS ?= 8 8
LANE_VT_MUX_FF ?= 7 9

lane-vt-trial:
	@mkdir -p $(OWN_REPORTS)
	for corner in slow fast; do \
	  TRIAL_CORNER=$$corner TRIAL_DB=$(LANE_VT_DB) TRIAL_SPEF=$(LANE_VT_SPEF) \
	    TRIAL_REPORT=$(OWN_REPORTS)/lane_vt_$$corner.txt $(OWN_OPENROAD) flow/trials/lane_vt.tcl > $(OWN_REPORTS)/lane_vt_$$corner.log 2>&1 & \
	done; wait
	$(PYTHON) flow/trials/lane_vt.py $(OWN_REPORTS)/lane_vt_slow.txt $(OWN_REPORTS)/lane_vt_fast.txt \
	  --mux-ss $(LANE_VT_MUX_SS) --mux-ff $(LANE_VT_MUX_FF) | tee $(OWN_REPORTS)/lane_vt.txt

.PHONY: lane-vt-trial

# Each check must miss, naming the items, on one broken input
expect_miss = rm -f $(OWN_SCRATCH)/$(2)*.txt; \
	if $(1) > $(OWN_SCRATCH)/$(2).log 2>&1; then \
	  echo "own-checks-fails: $(2) passed"; exit 1; \
	fi; \
	set -f; for item in $(3); do \
	  if grep -q "^MISS $$item" $(OWN_SCRATCH)/$(2).txt; then \
	    echo "own-checks-fails: $(2) caught"; grep "^MISS $$item" $(OWN_SCRATCH)/$(2).txt | head -2; \
	  else \
	    echo "own-checks-fails: $(2) failed without naming $$item, see $(OWN_SCRATCH)/$(2).log"; exit 1; \
	  fi; \
	done

own-checks-fails:
	@mkdir -p $(OWN_SCRATCH)
	CHECK_DB=$(CHECK_DB) CHECK_SCRATCH=$(OWN_SCRATCH) $(OWN_OPENROAD) flow/break_own_checks.tcl > $(OWN_SCRATCH)/break.log 2>&1

	@$(call expect_miss,CHECK_LEGAL=1 CHECK_DB=$(OWN_SCRATCH)/m7_used.odb CHECK_REPORT=$(OWN_SCRATCH)/m7_used.txt \
	  $(OWN_OPENROAD) flow/check_floorplan.tcl,m7_used,m7_free_tracks)

	@$(call expect_miss,CHECK_DB=$(OWN_SCRATCH)/slvt.odb CHECK_REPORT=$(OWN_SCRATCH)/slvt.txt \
	  $(OWN_OPENROAD) flow/check_cells.tcl,slvt,slvt_share)

	@printf 'source %s\nset_max_transition -clock_path 5 [all_clocks]\n' $(SDC_FUNC_OPT10) > $(OWN_SCRATCH)/tight_slew.sdc
	@$(call expect_miss,CHECK_DB=$(CHECK_DB) SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) CHECK_MODES=func_opt10 \
	  CHECK_CORNERS=slow SDC_FUNC_OPT10=$(OWN_SCRATCH)/tight_slew.sdc SKEW_LIMIT_PS=1 INSERTION_LIMIT_PS=1 LANE_INSERTION_LIMIT_PS=1 \
	  CHECK_REPORT=$(OWN_SCRATCH)/tight_clocks.txt $(OWN_OPENROAD) flow/check_clocks.tcl,tight_clocks,clock_skew insertion clock_slew)
	@grep '^note: .*clock-path slew limits' $(OWN_SCRATCH)/tight_clocks.txt

	@rm -rf $(OWN_SCRATCH)/failed_bench && mkdir -p $(OWN_SCRATCH)/failed_bench/bench
	@cp $(BENCH_OUT)/report.json $(OWN_SCRATCH)/failed_bench/
	@cp $(BENCH_OUT)/bench/run.*.log $(OWN_SCRATCH)/failed_bench/bench/
	@sed -i 's/^BENCH PASS$$/[1000] %Error: iwf_framer.sv:210: Assertion failed in meldorf_iwf_tb.dut.u_framer1: lane 1 word missed its FIFO write/' \
	  '$(OWN_SCRATCH)/failed_bench/bench/run.test=workload_opt7.log'
	@$(call expect_miss,$(PYTHON) tests/check_gate_bound.py --out $(OWN_SCRATCH)/failed_bench \
	  --report $(OWN_SCRATCH)/failed_bench.txt,failed_bench,bench_run.*workload_opt7)

	@rm -rf $(OWN_SCRATCH)/counted_bench* && mkdir -p $(OWN_SCRATCH)/counted_bench/bench
	@cp $(BENCH_OUT)/report.json $(OWN_SCRATCH)/counted_bench/
	@cp $(BENCH_OUT)/bench/run.*.log $(OWN_SCRATCH)/counted_bench/bench/
	@for test in workload_opt10 workload_opt7; do \
	  sed -i "s/^BENCH PASS$$/[1000] $$test: gate events checked 10 and 10 within 7 core cycles\nBENCH PASS/" \
	    "$(OWN_SCRATCH)/counted_bench/bench/run.test=$$test.log"; \
	done
	@$(PYTHON) tests/check_gate_bound.py --out $(OWN_SCRATCH)/counted_bench --report $(OWN_SCRATCH)/counted_bench.txt \
	  > $(OWN_SCRATCH)/counted_bench.log 2>&1 || { echo "own-checks-fails: the gate count line was not accepted"; exit 1; }
	@echo "own-checks-fails: the gate count line is accepted"; grep '^ok   gate_events' $(OWN_SCRATCH)/counted_bench.txt
	@$(MAKE) --no-print-directory own-cells-fails

.PHONY: own-checks own-checks-fails $(OWN_CHECKS)

# Gate-level simulations of the final netlist
NETLIST      ?= $(B)/final.v
SCAN_REPORT  ?= $(B)/reports/scan_chains.txt
NETSIM       := build/netsim
NETSIM_DB    ?= $(B)/place.odb
NETSIM_JOBS  := 4
CELL_MODELS  := $(NETSIM)/asap7_cells.v
SCAN_OUT     ?= $(NETSIM)/scan
XPROP_OUT    := $(NETSIM)/xprop
BROKEN_OUT   := $(NETSIM)/broken
BROKEN_CHAIN := 5
SCAN_TARGETS := u_lane_mux0.* u_lane_mux1.* u_option_switch.sel_opt7_reg u_option_switch.opt7_reg \
                u_option_switch.target_reg u_regs.opt7_req_reg
GATE_SOURCES  = $(NETLIST) tb/fakeram_256x128.sv $(CELL_MODELS)

.PHONY: netsim-netlist scan-sim scan-sim-fails xprop-sim xprop-sim-fails

$(CELL_MODELS): tests/asap7_cells.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/asap7_cells.py $@

# One bench run of the RTL, for work on a single case (not a sign-off run).
# The C++ is built at -O0, in about a minute instead of the sign-off build's
# quarter of an hour. SIM_ARGS passes more plusargs.
SIM_OUT  := build/sim
SIM_TEST ?= servo
SIM_ARGS ?=

sim: $(CELL_MODELS)
	@mkdir -p $(SIM_OUT)
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	  --top-module meldorf_iwf_tb -Mdir $(SIM_OUT)/obj \
	  $$($(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  tb/fakeram_256x128.sv $(CELL_MODELS) > $(SIM_OUT)/build.log 2>&1 || { tail -20 $(SIM_OUT)/build.log; exit 1; }
	$(SIM_OUT)/obj/Vmeldorf_iwf_tb +test=$(SIM_TEST) +period_ns=0.904224 $(SIM_ARGS) > $(SIM_OUT)/$(SIM_TEST).log 2>&1 || true
	@grep -v '^- ' $(SIM_OUT)/$(SIM_TEST).log | tail -12
	@test "$$(grep -v '^- ' $(SIM_OUT)/$(SIM_TEST).log | grep -v '^$$' | tail -1)" = "BENCH PASS"

.PHONY: sim

# Netlist of a placed database before the final one exists, for example NETSIM_DB=build/flow/scan_stitch.odb
netsim-netlist:
	@mkdir -p $(NETSIM)
	NETSIM_DB=$(NETSIM_DB) NETSIM_NETLIST=$(NETSIM)/$(notdir $(basename $(NETSIM_DB))).v \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/write_netlist.tcl

# Verilator builds the netlist's C++ at -O0, in 2 minutes instead of 25 at the default -Os, for a 3 minute run
scan-sim: $(CELL_MODELS)
	@test -f $(NETLIST) || { echo "scan-sim: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_OUT)
	$(PYTHON) tests/scan_chains.py --netlist $(NETLIST) --report $(SCAN_REPORT) \
	  --targets '$(SCAN_TARGETS)' --table $(SCAN_OUT)/scan_chains.svh
	verilator --binary --timing -j $(NETSIM_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	  --top-module scan_shift_tb -I$(SCAN_OUT) -Mdir $(SCAN_OUT)/obj \
	  tests/scan_shift_tb.sv $(GATE_SOURCES) > $(SCAN_OUT)/build.log 2>&1 \
	  || { tail -20 $(SCAN_OUT)/build.log; exit 1; }
	$(SCAN_OUT)/obj/Vscan_shift_tb 2>&1 | tee $(SCAN_OUT)/scan_shift.log
	@grep -q '^PASS scan_shift_tb' $(SCAN_OUT)/scan_shift.log

# The simulation must fail on a netlist with two SI connections of one chain swapped, naming that chain only
scan-sim-fails: $(CELL_MODELS)
	@mkdir -p $(BROKEN_OUT)
	@rm -f $(BROKEN_OUT)/scan_shift.log
	$(PYTHON) tests/scan_chains.py --netlist $(NETLIST) --report $(SCAN_REPORT) \
	  --break-chain $(BROKEN_CHAIN) --broken $(BROKEN_OUT)/netlist.v
	@if $(MAKE) --no-print-directory scan-sim NETLIST=$(BROKEN_OUT)/netlist.v SCAN_OUT=$(BROKEN_OUT) \
	      > $(BROKEN_OUT)/make.log 2>&1; then \
	  echo "scan-sim-fails: the simulation passed a broken chain $(BROKEN_CHAIN)"; exit 1; \
	elif ! grep -q '^FAIL chain $(BROKEN_CHAIN) ' $(BROKEN_OUT)/scan_shift.log; then \
	  echo "scan-sim-fails: the simulation failed without naming chain $(BROKEN_CHAIN)"; exit 1; \
	elif grep '^FAIL chain ' $(BROKEN_OUT)/scan_shift.log | grep -qv '^FAIL chain $(BROKEN_CHAIN) '; then \
	  echo "scan-sim-fails: the simulation also blamed a chain that was not broken"; exit 1; \
	else \
	  echo "scan-sim-fails: the broken chain was caught"; grep '^FAIL' $(BROKEN_OUT)/scan_shift.log | head -8; \
	fi

xprop-sim: $(CELL_MODELS)
	@test -f $(NETLIST) || { echo "xprop-sim: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(XPROP_OUT)
	iverilog -g2012 -s reset_x_tb -o $(XPROP_OUT)/reset_x.vvp tests/reset_x_tb.sv $(GATE_SOURCES) \
	  > $(XPROP_OUT)/build.log 2>&1 || { tail -20 $(XPROP_OUT)/build.log; exit 1; }
	vvp -n $(XPROP_OUT)/reset_x.vvp 2>&1 | tee $(XPROP_OUT)/reset_x.log
	@grep -q '^PASS reset_x_tb' $(XPROP_OUT)/reset_x.log

# The check must fail when the resets are never asserted
xprop-sim-fails: xprop-sim
	@vvp -n $(XPROP_OUT)/reset_x.vvp +skip_reset > $(XPROP_OUT)/skip_reset.log 2>&1 || true
	@if grep -q '^PASS reset_x_tb' $(XPROP_OUT)/skip_reset.log; then \
	  echo "xprop-sim-fails: the check passed without a reset"; exit 1; \
	elif grep -q '^FAIL .* is unknown' $(XPROP_OUT)/skip_reset.log; then \
	  echo "xprop-sim-fails: the missing reset was caught"; grep '^FAIL' $(XPROP_OUT)/skip_reset.log | head -5; \
	else \
	  echo "xprop-sim-fails: the check failed without naming an unknown output"; exit 1; \
	fi

include flow/cells_fails.mk
include flow/handoff.mk
include tests/switch_sim.mk

# IR drop with the chip's bumps off the feed rows: sign-off's ir check on copies
# of the configuration with the feed points moved up the straps (mirrored about
# x on the bump grid is 10.55 um, stacked is 14.85 um). The M8 pairs repeat
# every 10.8 um, so one pitch is stepped at 1.35 um or less, with the points
# midway between a net's straps (4.61 um VSS, 6.61 um VDD) and their repeats.
IR_SWEEP_OUT     := build/irsweep
IR_SWEEP_OFFSETS ?= 0,1.35,2.7,3.6,4.05,4.61,5.4,6.61,7.2,8.1,9.45,10.55,14.85,16.2,17.41,21.6,27,28.21
IR_SWEEP_LIMIT   ?= 3.0
IR_SWEEP_ARGS    := --config $(SIGNOFF_CONFIG) --sources signoff/power_sources.toml --low 2.951 --high 173.899 \
                    --signoff $(SIGNOFF) --parallel 3 --jobs 4

ir-sweep:
	$(PYTHON) tests/ir_sweep.py $(IR_SWEEP_ARGS) --out $(IR_SWEEP_OUT) --offsets '$(IR_SWEEP_OFFSETS)' \
	  --limit $(IR_SWEEP_LIMIT) --report $(IR_SWEEP_OUT)/report.txt

# The sweep must fail, naming the offset, with the limit set under the drop
ir-sweep-fails:
	@if $(PYTHON) tests/ir_sweep.py $(IR_SWEEP_ARGS) --out $(IR_SWEEP_OUT)_fails --offsets 10.55 \
	      --limit 0.5 --report $(IR_SWEEP_OUT)_fails/report.txt > $(IR_SWEEP_OUT)_fails.log 2>&1; then \
	  echo "ir-sweep-fails: the sweep passed a drop over its limit"; exit 1; \
	elif grep -q '^MISS offset  10.55 um: VDD' $(IR_SWEEP_OUT)_fails/report.txt; then \
	  echo "ir-sweep-fails: the drop over the limit was caught"; grep '^MISS' $(IR_SWEEP_OUT)_fails/report.txt; \
	else \
	  echo "ir-sweep-fails: the sweep failed without reading the drop, see $(IR_SWEEP_OUT)_fails.log"; exit 1; \
	fi

.PHONY: ir-sweep ir-sweep-fails

