# Option switchover simulation of the routed netlist

SWITCH_OUT    := build/switchsim
SWITCH_ODB    ?= $(basename $(NETLIST)).odb
SWITCH_SPEF   ?= $(basename $(NETLIST)).spef
SWITCH_CELLS  := $(SWITCH_OUT)/cells.v
SWITCH_MODEL  := $(SWITCH_OUT)/switch_model_pkg.sv
# run name, cpri_clk_7 lag behind cpri_clk_10 in ps, switch points (S start, M middle, L last word)
SWITCH_RUNS   ?= A:0:MLSM B:400:MSLL C:1356:MMLS
SWITCH_BROKEN := B:400:MSLL
# the make files to call again for the broken copy, with or without the include line
SWITCH_TOP    := $(firstword $(MAKEFILE_LIST))
SWITCH_MAKE   := -f $(SWITCH_TOP) $(if $(filter tests/switch_sim.mk,$(shell sed -n 's/^include //p' $(SWITCH_TOP))),,-f tests/switch_sim.mk)

.PHONY: switch-sim switch-sim-ss switch-sim-ff switch-sim-fails

$(SWITCH_CELLS): tests/switch_delays.py tests/asap7_cells.py tb/fakeram_256x128.sv
	@mkdir -p $(dir $@)
	$(PYTHON) tests/switch_delays.py models $@

$(SWITCH_MODEL): tests/switch_netlist.py model/iwf_model_pkg.sv
	@mkdir -p $(dir $@)
	$(PYTHON) tests/switch_netlist.py model $@

# Write one corner's delays and run the testbench on them: corner, libraries, SDF value, netlist, folder.
# The runs go in parallel, and each must end in its PASS line.
define switch_corner
	@test -f $(4) || { echo "switch-sim: no netlist $(4)"; exit 1; }
	@test -f $(SWITCH_ODB) -a -f $(SWITCH_SPEF) || { echo "switch-sim: no $(SWITCH_ODB) or $(SWITCH_SPEF)"; exit 1; }
	@mkdir -p $(5)
	@rm -f $(5)/run_*.log
	@echo "switch-sim: $(1) delays of $(SWITCH_ODB) and $(SWITCH_SPEF) into $(5)/final.sdf"
	@SWITCH_LIBS='$(2)' SWITCH_ODB=$(SWITCH_ODB) SWITCH_SPEF=$(SWITCH_SPEF) SWITCH_SDF=$(5)/final.sdf \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/switch_sdf.tcl > $(5)/sdf.log 2>&1 \
	  || { tail -20 $(5)/sdf.log; exit 1; }
	$(PYTHON) tests/switch_delays.py netlist --models $(SWITCH_CELLS) --sdf $(5)/final.sdf --pick $(3) \
	  --netlist $(4) $(5)/netlist.v
	$(PYTHON) tests/switch_netlist.py probes --netlist $(4) $(5)/probes.svh
	iverilog -g2012 -gspecify -I$(5) -s switch_sim_tb -o $(5)/sim.vvp $(SWITCH_MODEL) tests/switch_sim_tb.sv \
	  $(5)/netlist.v $(SWITCH_CELLS) > $(5)/build.log 2>&1 || { tail -20 $(5)/build.log; exit 1; }
	@echo "switch-sim: $(1) runs $(6) on $(4)"
	@cd $(5) && for run in $(6); do \
	  name=$${run%%:*}; rest=$${run#*:}; lag=$${rest%%:*}; points=$${rest#*:}; \
	  ( vvp -n sim.vvp +name=$(1)-$$name +clk7_lag_ps=$$lag +points=$$points > run_$$name.log 2>&1; \
	    echo "switch-sim: $(1)-$$name ended" ) & \
	done; wait
	@status=0; for run in $(6); do \
	  log=$(5)/run_$${run%%:*}.log; \
	  grep -E '^(ALIGN|SHORTEST|STRICT|PASS|FAIL switch_sim_tb)' $$log || echo "switch-sim: $$log has no result"; \
	  grep -q '^PASS switch_sim_tb' $$log || status=1; \
	  grep -q '^STRICT .*: 0 phases under' $$log || { echo "switch-sim: $$log has phases under half the option-10 period"; status=1; }; \
	done; exit $$status
endef

# Both corners run even when the first fails, and the target fails if either does
switch-sim:
	@status=0; \
	$(MAKE) --no-print-directory switch-sim-ss || status=1; \
	$(MAKE) --no-print-directory switch-sim-ff || status=1; \
	exit $$status

switch-sim-ss: $(SWITCH_CELLS) $(SWITCH_MODEL)
	$(call switch_corner,ss,$(SLOW_LIBS),max,$(NETLIST),$(SWITCH_OUT)/ss,$(SWITCH_RUNS))

switch-sim-ff: $(SWITCH_CELLS) $(SWITCH_MODEL)
	$(call switch_corner,ff,$(FAST_LIBS),min,$(NETLIST),$(SWITCH_OUT)/ff,$(SWITCH_RUNS))

# The enable synchronizer of lane 0's option-10 stage is bypassed in a copy of the netlist. With
# cpri_clk_7 lagging, the switch back to option 10 must then give a short pulse on lane 0 only.
switch-sim-fails: $(SWITCH_CELLS) $(SWITCH_MODEL)
	@test -f $(NETLIST) || { echo "switch-sim-fails: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(SWITCH_OUT)/broken
	$(PYTHON) tests/switch_netlist.py bypass --netlist $(NETLIST) --lane 0 $(SWITCH_OUT)/broken/input.v
	@if $(MAKE) --no-print-directory $(SWITCH_MAKE) switch-sim-broken \
	      > $(SWITCH_OUT)/broken/make.log 2>&1; then \
	  echo "switch-sim-fails: the simulation passed the bypassed synchronizer"; exit 1; \
	fi; \
	log=$(SWITCH_OUT)/broken/run_$(firstword $(subst :, ,$(SWITCH_BROKEN))).log; \
	if ! grep -q '^FAIL switch_sim_tb' $$log; then \
	  echo "switch-sim-fails: the simulation did not finish with a verdict"; tail -5 $(SWITCH_OUT)/broken/make.log; exit 1; \
	elif ! grep -q 'FAIL lane 0 pulse: ' $$log; then \
	  echo "switch-sim-fails: the simulation failed without a short lane 0 pulse"; grep FAIL $$log | head -5; exit 1; \
	elif grep -q 'FAIL lane 1 pulse: ' $$log; then \
	  echo "switch-sim-fails: the simulation also blamed lane 1"; exit 1; \
	else \
	  echo "switch-sim-fails: the bypassed synchronizer was caught"; grep 'FAIL' $$log | head -6; \
	fi

.PHONY: switch-sim-broken
switch-sim-broken: $(SWITCH_CELLS) $(SWITCH_MODEL)
	$(call switch_corner,ss,$(SLOW_LIBS),max,$(SWITCH_OUT)/broken/input.v,$(SWITCH_OUT)/broken,$(SWITCH_BROKEN))
