# Timing ECO on the routed design, between detailed_route and finish

ECO_INPUT           ?= $(B)/detailed_route.odb
# Slew is repaired 20% under the Liberty limit of 320 ps, since new wires are
# timed unextracted until they are routed; at 10% three scan_en pins were
# left at up to 335 ps on route-5. The flow's extraction read the worst hold
# path 3 ps better than sign-off's, so hold takes 8 ps.
ECO_SLEW_MARGIN_PCT := 20
ECO_HOLD_MARGIN_PS  := 8
# Routings of the changed nets, each after clearing the nets of the pins that
# the last one found without an access point (DRT-1231)
ECO_ROUTE_ATTEMPTS  := 4

export ECO_INPUT ECO_SLEW_MARGIN_PCT ECO_HOLD_MARGIN_PS ECO_ROUTE_ATTEMPTS

ECO_SETTINGS := SLOW_LIBS FAST_LIBS DONT_USE REPAIR_MODES SETUP_MARGIN_PS HOLD_BUFFER_PCT MAX_SLVT_PCT \
  ECO_SLEW_MARGIN_PCT ECO_HOLD_MARGIN_PS ECO_ROUTE_ATTEMPTS ROUTE_MIN_LAYER CLOCK_MIN_LAYER MAX_LAYER ROUTE_ADJUSTMENT \
  ROUTE_END_ITER RCX_RULES THREADS

# Another database given as ECO_INPUT is hashed itself, and the flow is not run for it
ECO_FROM_FLOW := $(filter $(B)/detailed_route.odb,$(ECO_INPUT))
ECO_HASHED    := $(if $(ECO_FROM_FLOW),$(B)/detailed_route.hash,$(ECO_INPUT))

eco: $(if $(ECO_FROM_FLOW),detailed_route)
	@STAGE_SETTINGS='$(call settings,$(ECO_SETTINGS))' $(STAGE) eco $(B)/eco.odb \
	  $(ECO_HASHED) $(COMMON_TCL) flow/reports.tcl flow/eco.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/eco.tcl

# Slew misses that the ECO's routing leaves, mended by threshold swaps that
# keep every wire (flow/eco_swap.tcl)
ECO_SWAP_SETTINGS := SLOW_LIBS REPAIR_MODES MAX_SLVT_PCT

eco_swap: eco
	@STAGE_SETTINGS='$(call settings,$(ECO_SWAP_SETTINGS))' $(STAGE) eco_swap $(B)/eco_swap.odb \
	  $(B)/eco.hash $(COMMON_TCL) flow/reports.tcl flow/eco_swap.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/eco_swap.tcl

.PHONY: eco eco_swap
