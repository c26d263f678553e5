# Timing ECO on the routed design, between detailed_route and finish

ECO_INPUT           ?= $(B)/detailed_route.odb
# Slew is repaired 20% under the Liberty limit of 320 ps, since new wires are
# timed unextracted until they are routed; at 10% three scan_en pins were
# left at up to 335 ps on route-5. The flow's extraction read the worst hold
# path 3 ps better than sign-off's, so hold takes 8 ps.
ECO_SLEW_MARGIN_PCT := 20
# Register clock pins are held under this slew at the typical corner, 10%
# under sign-off's 60 ps, since the ECO's routing follows; route-10 left three
# pins at 61 ps
ECO_CLOCK_SLEW_PS   := 54
ECO_HOLD_MARGIN_PS  := 8
# What the ECO clears before routing: "all" removes every signal wire and keeps
# the global route's guides; "neighbours" removes the nets of the changed cells
# and of every cell within ECO_NEIGHBOUR_UM of them, and falls back to "all" if
# that routing fails. On route-6, clearing only the changed nets stopped twice
# on DRT-1231 at untouched pins, and the neighbourhood (4,300 nets) still
# swept the whole die in each iteration (about 20 minutes each on 7 threads),
# so that a full reroute from the guides, which routed route-6 clean in 80
# minutes, costs about as much and cannot stop on a pin.
ECO_ROUTE_CLEAR     := all
ECO_NEIGHBOUR_UM    := 1.0

export ECO_INPUT ECO_CLOCK_SLEW_PS ECO_SLEW_MARGIN_PCT ECO_HOLD_MARGIN_PS ECO_ROUTE_CLEAR ECO_NEIGHBOUR_UM

ECO_SETTINGS := SLOW_LIBS FAST_LIBS TYP_LIBS DONT_USE REPAIR_MODES SETUP_MARGIN_PS HOLD_BUFFER_PCT MAX_SLVT_PCT \
  ECO_CLOCK_SLEW_PS ECO_SLEW_MARGIN_PCT ECO_HOLD_MARGIN_PS ECO_ROUTE_CLEAR ECO_NEIGHBOUR_UM ROUTE_MIN_LAYER CLOCK_MIN_LAYER MAX_LAYER ROUTE_ADJUSTMENT \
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

# Hold misses that the ECO's routing leaves, repaired on the extracted routing
# and routed with the new cells' neighbours (flow/eco_fix.tcl). On route-11 the
# clock slew step's larger leaf buffers moved their flops' clock after the hold
# steps, which timed the leaf nets unrouted, and one scan input missed hold by
# 24 ps at FF.
ECO_FIX_SETTINGS := SLOW_LIBS FAST_LIBS DONT_USE REPAIR_MODES HOLD_BUFFER_PCT MAX_SLVT_PCT CELL_PAD_SITES \
  ECO_HOLD_MARGIN_PS ECO_NEIGHBOUR_UM ROUTE_MIN_LAYER CLOCK_MIN_LAYER MAX_LAYER ROUTE_ADJUSTMENT \
  ROUTE_END_ITER RCX_RULES THREADS

eco_fix: eco_swap
	@STAGE_SETTINGS='$(call settings,$(ECO_FIX_SETTINGS))' $(STAGE) eco_fix $(B)/eco_fix.odb \
	  $(B)/eco_swap.hash $(COMMON_TCL) flow/reports.tcl flow/eco.tcl flow/eco_fix.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/eco_fix.tcl

.PHONY: eco_fix

# Clock ECO on the hold-fixed database (flow/eco_clock.tcl). Every register
# that the tree builder left on a non-leaf clock net is moved onto the nearest
# leaf net below it. The lane clock inverters below each lane mux take the
# thresholds of ECO_LANE_VT (root pair, then leaf pair, in path order). With
# every inverter LVT, the lane flops of route-13 read a shortest phase of
# 1.3453 ns at FF in the switchover simulation. The mix below, chosen from the
# arc delays of all 81 uniform mixes at SS and FF, read 1.3473 ns (lane 0) and
# 1.3463 ns (lane 1) at FF and 1.3473 ns at SS in the same simulation of
# route-13 with these swaps alone (run lane-vt-1).
ECO_LANE_VT := L SL R SL

export ECO_LANE_VT

ECO_CLOCK_SETTINGS := SLOW_LIBS FAST_LIBS DONT_USE REPAIR_MODES MAX_SLVT_PCT CELL_PAD_SITES ECO_LANE_VT \
  ECO_ROUTE_CLEAR ECO_NEIGHBOUR_UM ROUTE_MIN_LAYER CLOCK_MIN_LAYER MAX_LAYER ROUTE_ADJUSTMENT ROUTE_END_ITER RCX_RULES THREADS

eco_clock: eco_fix
	@STAGE_SETTINGS='$(call settings,$(ECO_CLOCK_SETTINGS))' $(STAGE) eco_clock $(B)/eco_clock.odb \
	  $(B)/eco_fix.hash $(COMMON_TCL) flow/reports.tcl flow/eco.tcl flow/eco_clock.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/eco_clock.tcl

.PHONY: eco_clock

# Hold at sign-off's port reference (flow/port_hold.tcl): the parasitics are
# read ahead of the constraints, whose port delays count from the measured
# mean clock arrival, and each path under the margin has cells that drive it
# alone swapped to slower threshold twins, which keep every wire. route-14's
# views read -0.4 ps of hold at SS from scan_in[11] where the ECO's check
# read +5.2 ps.
PORT_HOLD_MARGIN_PS := 3

export PORT_HOLD_MARGIN_PS

PORT_HOLD_SETTINGS := SLOW_LIBS FAST_LIBS REPAIR_MODES MAX_SLVT_PCT PORT_HOLD_MARGIN_PS THREADS

port_hold: eco_clock
	@STAGE_SETTINGS='$(call settings,$(PORT_HOLD_SETTINGS))' $(STAGE) port_hold $(B)/port_hold.odb \
	  $(B)/eco_clock.hash $(COMMON_TCL) flow/reports.tcl flow/port_hold.tcl $(SDC_ALL) -- \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/port_hold.tcl

.PHONY: port_hold
