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
export CELL_LEFS SLOW_LIBS FAST_LIBS
export CORE_UTIL ASPECT CORE_MARGIN MACRO_CHANNEL MACRO_HALO PAIR_PREFIX TAP_CELL TAP_DISTANCE
export PIN_LAYER_H PIN_LAYER_V M7_KEEP_FRACTION M7_STRIPE_COUNT MIN_LAYER MAX_LAYER
export PDN_M5_PITCH PDN_M6_PITCH PDN_M8_PITCH PDN_M9_PITCH
export SCAN_CHAINS SCAN_MAX_FLOPS SCAN_EXCLUDE SCAN_DOMAINS
export REPAIR_MODES CLOCK_PORTS PORT_BUFFER PLACE_DENSITY SETUP_MARGIN_PS REPAIR_TNS_PCT MAX_SLVT_PCT CLOCK_WIRE_LAYER
export SDC_FUNC_OPT10 SDC_FUNC_OPT7 SDC_SCAN_SHIFT

# Settings that each stage's hash covers
settings = $(foreach v,$(1),$(v)=$($(v));)
SYNTH_SETTINGS := DESIGN NUM_CONTEXTS RTL_FILES SYNTH_LIBS SYNTH_DFF_LIB SYNTH_CLOCK_PS SYNTH_KEEP \
  CLOCK_GATE_CELL CLOCK_GATE_MIN TIE_HI TIE_LO PASS_BUFFER ABC_DRIVER ABC_LOAD_FF DONT_USE
FLOORPLAN_SETTINGS := TECH_LEF CELL_LEFS MACRO_LEF SLOW_LIBS CORE_UTIL ASPECT CORE_MARGIN \
  MACRO_CHANNEL MACRO_HALO PAIR_PREFIX TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V \
  M7_KEEP_FRACTION M7_STRIPE_COUNT MIN_LAYER MAX_LAYER
PDN_SETTINGS := PDN_M5_PITCH PDN_M6_PITCH PDN_M8_PITCH PDN_M9_PITCH
SCAN_SETTINGS := SCAN_EXCLUDE
STITCH_SETTINGS := SCAN_CHAINS SCAN_MAX_FLOPS SCAN_EXCLUDE SCAN_DOMAINS
PLACE_SETTINGS := SLOW_LIBS PLACE_DENSITY SETUP_MARGIN_PS MAX_SLVT_PCT CLOCK_WIRE_LAYER DONT_USE THREADS
REPAIR_SETTINGS := $(PLACE_SETTINGS) REPAIR_MODES CLOCK_PORTS PORT_BUFFER REPAIR_TNS_PCT

COMMON_TCL := flow/common.tcl

.PHONY: all synth floorplan pdn scan_replace global_place scan_stitch place check ci-flow check-constraints check-fails clean-flow

all: check

# Stages
synth:
	@STAGE_SETTINGS='$(call settings,$(SYNTH_SETTINGS))' $(STAGE) synth $(B)/synth.v \
	  flow/synth.tcl flow/synth_report.py $(ABC_SCRIPT) $(RTL_FILES) -- \
	  sh -c '$(YOSYS) -q -l $(B)/logs/synth.yosys.log -c flow/synth.tcl && \
	         $(PYTHON) flow/synth_report.py $(B)/synth.v $(B)/reports/synth_units.txt'

floorplan: synth
	@STAGE_SETTINGS='$(call settings,$(FLOORPLAN_SETTINGS))' $(STAGE) floorplan $(B)/floorplan.odb \
	  $(B)/synth.hash $(COMMON_TCL) flow/pins.tcl flow/floorplan.tcl -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/floorplan.tcl

pdn: floorplan
	@STAGE_SETTINGS='$(call settings,$(PDN_SETTINGS))' $(STAGE) pdn $(B)/pdn.odb \
	  $(B)/floorplan.hash $(COMMON_TCL) flow/pdn.tcl -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/pdn.tcl

scan_replace: pdn
	@STAGE_SETTINGS='$(call settings,$(SCAN_SETTINGS))' $(STAGE) scan_replace $(B)/scan_replace.odb \
	  $(B)/pdn.hash $(COMMON_TCL) flow/scan_replace.tcl -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scan_replace.tcl

global_place: scan_replace
	@STAGE_SETTINGS='$(call settings,$(PLACE_SETTINGS))' $(STAGE) global_place $(B)/global_place.odb \
	  $(B)/scan_replace.hash $(COMMON_TCL) flow/pins.tcl flow/global_place.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/global_place.tcl

scan_stitch: global_place
	@STAGE_SETTINGS='$(call settings,$(STITCH_SETTINGS))' $(STAGE) scan_stitch $(B)/scan_stitch.odb \
	  $(B)/global_place.hash $(COMMON_TCL) flow/scan_stitch.tcl -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scan_stitch.tcl

place: scan_stitch
	@STAGE_SETTINGS='$(call settings,$(REPAIR_SETTINGS))' $(STAGE) place $(B)/place.odb \
	  $(B)/scan_stitch.hash $(COMMON_TCL) flow/place.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/place.tcl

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

early: scan_stitch
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(B)/scan_stitch.odb --out $(SIGNOFF_OUT)/early -j $(THREADS)

# The test command: every step runs, and the summary line counts them
CI_STEPS := bench unit mutants ci-flow early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: bench mutants early ci

# Frame timer unit test: 1,152 lane words in exactly 3,125 ns of timer time, under trims and syncs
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
