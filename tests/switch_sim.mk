# Option switchover simulation of the routed netlist

SWITCH_OUT    := build/switchsim
SWITCH_ODB    ?= $(basename $(NETLIST)).odb
SWITCH_SPEF   ?= $(basename $(NETLIST)).spef
SWITCH_CELLS  := $(SWITCH_OUT)/cells.v
SWITCH_MODEL  := $(SWITCH_OUT)/switch_model_pkg.sv
# run name, cpri_clk_7 lag behind cpri_clk_10 in ps, switch points (S start, M middle, L last word),
# and optionally the cpri_clk_10 high phase in ps (half the period if left out)
SWITCH_RUNS   ?= A:0:MLSM B:400:MSLL C:1356:MMLS
SWITCH_BROKEN := B:400:MSLL
# the make files to call again for the parts of switch-sim-fails, with or without the include line
SWITCH_TOP    := $(firstword $(MAKEFILE_LIST))
SWITCH_MAKE   := -f $(SWITCH_TOP) $(if $(filter tests/switch_sim.mk,$(shell sed -n 's/^include //p' $(SWITCH_TOP))),,-f tests/switch_sim.mk)

.PHONY: switch-sim switch-sim-ss switch-sim-ff switch-sim-fails

$(SWITCH_CELLS): tests/switch_delays.py tests/asap7_cells.py tb/fakeram_256x128.sv
	@mkdir -p $(dir $@)
	$(PYTHON) tests/switch_delays.py models $@

$(SWITCH_MODEL): tests/switch_netlist.py model/iwf_model_pkg.sv
	@mkdir -p $(dir $@)
	$(PYTHON) tests/switch_netlist.py model $@

# Write one corner's delays and build the testbench on them: corner, libraries, SDF value, netlist, folder,
# options of the delay step
define switch_build
	@test -f $(4) || { echo "switch-sim: no netlist $(4)"; exit 1; }
	@test -f $(SWITCH_ODB) -a -f $(SWITCH_SPEF) || { echo "switch-sim: no $(SWITCH_ODB) or $(SWITCH_SPEF)"; exit 1; }
	@mkdir -p $(5)
	@rm -f $(5)/run_*.log
	@echo "switch-sim: $(1) delays of $(SWITCH_ODB) and $(SWITCH_SPEF) into $(5)/final.sdf"
	@SWITCH_LIBS='$(2)' SWITCH_ODB=$(SWITCH_ODB) SWITCH_SPEF=$(SWITCH_SPEF) SWITCH_SDF=$(5)/final.sdf \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/switch_sdf.tcl > $(5)/sdf.log 2>&1 \
	  || { tail -20 $(5)/sdf.log; exit 1; }
	$(PYTHON) tests/switch_delays.py netlist --models $(SWITCH_CELLS) --sdf $(5)/final.sdf --pick $(3) $(6) \
	  --netlist $(4) $(5)/netlist.v
	$(PYTHON) tests/switch_netlist.py probes --netlist $(4) $(5)/probes.svh
	iverilog -g2012 -gspecify -I$(5) -s switch_sim_tb -o $(5)/sim.vvp $(SWITCH_MODEL) tests/switch_sim_tb.sv \
	  $(5)/netlist.v $(SWITCH_CELLS) > $(5)/build.log 2>&1 || { tail -20 $(5)/build.log; exit 1; }
endef

# Start the runs in parallel and wait for them: name prefix, folder, runs
define switch_runs
	@echo "switch-sim: $(1) runs $(3) in $(2)"
	@cd $(2) && for run in $(3); do \
	  name=$${run%%:*}; rest=$${run#*:}; lag=$${rest%%:*}; points=$${rest#*:}; high=; \
	  case $$points in *:*) high=+clk10_high_ps=$${points#*:}; points=$${points%%:*};; esac; \
	  ( vvp -n sim.vvp +name=$(1)-$$name +clk7_lag_ps=$$lag +points=$$points $$high > run_$$name.log 2>&1; \
	    echo "switch-sim: $(1)-$$name ended" ) & \
	done; wait
endef

# Build and run one corner: corner, libraries, SDF value, netlist, folder, runs.
# Each run must end in its PASS line and count no phase under half the option-10 period.
define switch_corner
	$(call switch_build,$(1),$(2),$(3),$(4),$(5))
	$(call switch_runs,$(1),$(5),$(6))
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

# switch-sim-fails runs two parts at SS at once, three runs in all.
#
# The enable synchronizer of lane 0's option-10 stage is bypassed in a copy of the netlist. With
# cpri_clk_7 lagging, the switch back to option 10 must then give a short pulse on lane 0 only.
#
# The second part gives every arc and wire the smaller of its rise and fall delays for both edges, so
# that no cell changes the duty cycle of the lane clocks. With a 50% cpri_clk_10 no phase may count as
# short. With its high phase at 1.3562 ns, under half the option-10 period (1.3563365 ns) but over the
# 1.356 ns that the check once compared against, phases must count, the shortest at exactly 1.3562 ns.
SWITCH_SHORT_PS  := 1356.2
SWITCH_EVEN_RUNS := half:0:ML short:0:ML:$(SWITCH_SHORT_PS)

switch-sim-fails: $(SWITCH_CELLS) $(SWITCH_MODEL)
	@test -f $(NETLIST) || { echo "switch-sim-fails: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(SWITCH_OUT)/broken $(SWITCH_OUT)/even
	$(PYTHON) tests/switch_netlist.py bypass --netlist $(NETLIST) --lane 0 $(SWITCH_OUT)/broken/input.v
	@echo "switch-sim-fails: bypassed synchronizer in $(SWITCH_OUT)/broken, even delays in $(SWITCH_OUT)/even"
	@rm -f $(SWITCH_OUT)/broken/make.status $(SWITCH_OUT)/even/make.status
	@for part in broken even; do \
	  ( $(MAKE) --no-print-directory $(SWITCH_MAKE) switch-sim-$$part > $(SWITCH_OUT)/$$part/make.log 2>&1; \
	    echo $$? > $(SWITCH_OUT)/$$part/make.status; echo "switch-sim-fails: $$part part ended" ) & \
	done; wait
	@status=0; \
	log=$(SWITCH_OUT)/broken/run_$(firstword $(subst :, ,$(SWITCH_BROKEN))).log; \
	if [ "$$(cat $(SWITCH_OUT)/broken/make.status 2>/dev/null)" = 0 ]; then \
	  echo "switch-sim-fails: the simulation passed the bypassed synchronizer"; status=1; \
	elif ! grep -q '^FAIL switch_sim_tb' $$log; then \
	  echo "switch-sim-fails: the simulation did not finish with a verdict"; tail -5 $(SWITCH_OUT)/broken/make.log; status=1; \
	elif ! grep -q 'FAIL lane 0 pulse: ' $$log; then \
	  echo "switch-sim-fails: the simulation failed without a short lane 0 pulse"; grep FAIL $$log | head -5; status=1; \
	elif grep -q 'FAIL lane 1 pulse: ' $$log; then \
	  echo "switch-sim-fails: the simulation also blamed lane 1"; status=1; \
	else \
	  echo "switch-sim-fails: the bypassed synchronizer was caught"; grep 'FAIL' $$log | head -6; \
	fi; \
	half=$(SWITCH_OUT)/even/run_half.log; short=$(SWITCH_OUT)/even/run_short.log; \
	width=$$(awk 'BEGIN { printf "%.6f", $(SWITCH_SHORT_PS) / 1000 }'); \
	if [ "$$(cat $(SWITCH_OUT)/even/make.status 2>/dev/null)" != 0 ]; then \
	  echo "switch-sim-fails: the even-delay build or runs failed"; tail -5 $(SWITCH_OUT)/even/make.log; status=1; \
	fi; \
	for log in $$half $$short; do \
	  grep -E '^(STRICT|PASS|FAIL switch_sim_tb)' $$log 2>/dev/null; \
	  grep -q '^STRICT ' $$log 2>/dev/null || { echo "switch-sim-fails: $$log has no STRICT line"; status=1; }; \
	  grep -q '^PASS switch_sim_tb' $$log 2>/dev/null || { echo "switch-sim-fails: $$log did not pass the testbench"; status=1; }; \
	done; \
	if grep -q '^STRICT ' $$half 2>/dev/null; then \
	  if grep -q '^STRICT .*: 0 phases under' $$half; then \
	    echo "switch-sim-fails: the 50% source on even delays counts no short phase"; \
	  else \
	    echo "switch-sim-fails: the 50% source on even delays counts short phases, so the check or the delays are wrong"; status=1; \
	  fi; \
	fi; \
	if grep -q '^STRICT ' $$short 2>/dev/null; then \
	  if grep -q '^STRICT .*: 0 phases under' $$short; then \
	    echo "switch-sim-fails: the $$width ns high phase was not counted"; status=1; \
	  elif ! grep -q "^STRICT .*, shortest $$width ns," $$short; then \
	    echo "switch-sim-fails: the $$width ns high phase was counted, but the shortest phase is not $$width ns"; status=1; \
	  else \
	    echo "switch-sim-fails: the $$width ns high phase was caught"; \
	  fi; \
	fi; \
	if [ $$status = 0 ]; then echo "switch-sim-fails: each broken input was caught and the control passed"; fi; \
	exit $$status

.PHONY: switch-sim-broken switch-sim-even
switch-sim-broken: $(SWITCH_CELLS) $(SWITCH_MODEL)
	$(call switch_corner,ss,$(SLOW_LIBS),max,$(SWITCH_OUT)/broken/input.v,$(SWITCH_OUT)/broken,$(SWITCH_BROKEN))

switch-sim-even: $(SWITCH_CELLS) $(SWITCH_MODEL)
	$(call switch_build,ss,$(SLOW_LIBS),max,$(NETLIST),$(SWITCH_OUT)/even,--even)
	$(call switch_runs,ss-even,$(SWITCH_OUT)/even,$(SWITCH_EVEN_RUNS))
