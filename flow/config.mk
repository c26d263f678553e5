# Meldorf-IWF flow settings

# Design
DESIGN       := meldorf_iwf
NUM_CONTEXTS ?= 8
THREADS      ?= 8
# Parallel checks of the full sign-off run, which runs alone after the flow
SIGNOFF_JOBS ?= 14
BUILD_DIR    ?= build/flow

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_MASTER := fakeram_256x128
MACRO_LEF    := $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
MACRO_LIB    := $(LIB_DIR)/$(MACRO_MASTER).lib
SITE         := asap7sc7p5t

# Standard cell views for a threshold (LVT, RVT, SLVT) at a corner (SS, FF, TT)
vt_tag   = $(patsubst %VT,%,$(1))
cell_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(1))_1x_220121a.lef
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Synthesis
SYNTH_VT        := LVT RVT
SYNTH_LIBS      := $(foreach vt,$(SYNTH_VT),$(call cell_libs,$(vt),SS))
SYNTH_DFF_LIB   := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_CLOCK_PS  := 904
SYNTH_KEEP      := iwf_eth_parser iwf_async_fifo iwf_classifier iwf_buffer_manager \
                   iwf_bank_pair iwf_pool_write iwf_scheduler iwf_framer iwf_option_switch \
                   iwf_lane_tx iwf_frame_timer iwf_servo iwf_regs iwf_csr_port
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L
CLOCK_GATE_MIN  := 4
TIE_HI          := TIEHIx1_ASAP7_75t_L H
TIE_LO          := TIELOx1_ASAP7_75t_L L
PASS_BUFFER     := BUFx2_ASAP7_75t_L A Y
ABC_SCRIPT      := $(FLOW_HOME)/scripts/abc_speed.script
ABC_DRIVER      := BUFx2_ASAP7_75t_L
ABC_LOAD_FF     := 3.898
ADDER_EXTRA_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# DFFHQx4 and DFFLQx4 have no scan twin, so registers must map to DFFHQN
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *SRAM*

# Physical views
PLACE_VT   := LVT RVT SLVT
CELL_LEFS  := $(foreach vt,$(PLACE_VT),$(call cell_lef,$(vt)))
SLOW_LIBS  := $(foreach vt,$(PLACE_VT),$(call cell_libs,$(vt),SS)) $(MACRO_LIB)
FAST_LIBS  := $(foreach vt,$(PLACE_VT),$(call cell_libs,$(vt),FF)) $(MACRO_LIB)
TYP_LIBS   := $(foreach vt,$(PLACE_VT),$(call cell_libs,$(vt),TT)) $(MACRO_LIB)

# Floorplan: the outline declared at the RTL freeze, 52% utilization at 1.4:1
DIE_WIDTH       := 245.862
DIE_HEIGHT      := 176.850
CORE_UTIL       := 0.52
ASPECT          := 1.4
# A multiple of both the row height and the M4 pitch, so that the macros sit
# on the core edge with their M4 pins on track
CORE_MARGIN     := 2.16
MACRO_CHANNEL   := 12.0
MACRO_HALO      := 2.0
PAIR_PREFIX     := u_buffer_manager.u_pair
TAP_CELL        := TAPCELL_ASAP7_75t_L
TAP_DISTANCE    := 25
PIN_LAYER_H     := M4
PIN_LAYER_V     := M5
# Signal pins where release 1.1's abstract has them, so that a later release
# drops into a chip laid out for it; empty places them by side
PIN_TABLE       := flow/pins_release11.txt
M7_KEEP_FRACTION := 0.3333
M7_STRIPE_COUNT := 8
MIN_LAYER       := M1
MAX_LAYER       := M7

# Power grid, M7 straps follow the kept stripes
PDN_M5_PITCH := 10.8
PDN_M6_PITCH := 10.8
PDN_M7_PAIR_PITCH := 5.0
# M8 pairs on a third of the bump pitch, so that a feed point anywhere along an
# M9 strap is within 5.4 um of an M8 crossing of its net: with the points moved
# 0 to 14.85 um along the straps the drop read 1.73% to 2.26% (run ir-exp-2),
# where one pair a bump row read up to 3.65%
PDN_M8_PITCH := 10.8
PDN_M9_PITCH := 32.4
# The grid of ir-exp-2: pairs from 4.6 um, so that one pair in three lies on
# the feed-point rows (the pair at 15.4 um has VSS from y 16.76 to 18.36 and
# VDD from 18.76 to 20.36, within half a micron of the points at 18.351 um)
PDN_M8_OFFSET := 4.6

# Scan
SCAN_CHAINS    := 32
SCAN_MAX_FLOPS := 1000
# The first domain takes every chain that the others leave
SCAN_DOMAINS   := core_clk eth_rx_clk0 eth_rx_clk1 cfg_clk lane_clk0 lane_clk1 cpri_clk_10 cpri_clk_7
SCAN_EXCLUDE   := u_rst_* *.u_rst10.* *.u_rst7.* u_egress*.rd_active_reg u_ingress*.wr_active_reg

# Placement and repair
CLOCK_PORTS      := core_clk eth_rx_clk0 eth_rx_clk1 cfg_clk cpri_clk_10 cpri_clk_7
PORT_BUFFER      := BUFx4_ASAP7_75t_L
# A density below the 0.62 of the earlier runs spreads the logic from the north
# half into the channels between the pairs, where the router found room
PLACE_DENSITY    := 0.50
CELL_PAD_SITES   := 1
SETUP_MARGIN_PS  := 10
REPAIR_MODES     := func_opt10 func_opt7 scan_shift
# Share of the violating endpoints that setup repair works on, which bounds its run time
REPAIR_TNS_PCT   := 20
MAX_SLVT_PCT     := 32
CLOCK_WIRE_LAYER := M5
# Scan enable tree: loads a buffer, first span and its growth in um, buffers
SCAN_EN_TREE     := -fanout 24 -span 40 -growth 2 -max_span 120 -buffer BUFx4_ASAP7_75t_L \
                    -upper_buffer BUFx6f_ASAP7_75t_L -root_buffer BUFx12f_ASAP7_75t_L -name fanout_scan_en

# Constraints, one file a mode
SDC_FUNC_OPT10 ?= constraints/func_opt10.sdc
SDC_FUNC_OPT7  ?= constraints/func_opt7.sdc
SDC_SCAN_SHIFT ?= constraints/scan_shift.sdc

# Clock trees, on LVT buffers
CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER      := BUFx12_ASAP7_75t_L
CTS_PORT_BUFFER      := BUFx16f_ASAP7_75t_SL
CTS_MACRO_BUFFER     := BUFx12_ASAP7_75t_L
CTS_LEAF_BUFFER      := BUFx12_ASAP7_75t_L
# The core_clk tree's buffers are swapped to this threshold voltage once the
# tree is built (L leaves them in LVT); the other clocks' trees stay in LVT
CTS_CORE_TREE_VT     := SL
# 1 swaps the core_clk tree's clock gates with its buffers. With the buffers
# alone, route-10 read 77.6 ps of skew at SS against 80, since the gated
# branches kept their LVT gates while the free branches sped up; with the
# gates too, route-9's copy read 56.8 ps (run clock-vt-1)
CTS_CORE_TREE_GATES  := 1
# 1 runs the lane clock cell search after the inverter pairs. The search sizes
# for SS alone: on route-10 it took the spread at the lane flops to 3.3 ps at
# SS but left 8.4 ps at FF, and the switchover simulation read 10.0 ps at both
# corners, against the pairs' 3.6 and 3.9 ps on route-9's copy (run duty-1)
LANE_DUTY_SEARCH       := 0
# Limits that the lane clock cell search keeps, in ps at SS without the 5%
# derate: the lane trees' 400 ps insertion and 80 ps skew with room, and the
# slew at each lane flop
LANE_DUTY_INSERTION_PS := 360
LANE_DUTY_SKEW_PS      := 60
LANE_DUTY_SLEW_PS      := 60
# Each clock gate is split into copies of at most this many flops within this
# span, which then form the gate tree's sinks
CTS_GATE_FLOPS       := 20
CTS_GATE_SPAN        := 40
CTS_GATE_CLUSTER_SIZE     := 12
CTS_GATE_CLUSTER_DIAMETER := 60
CTS_CLUSTER_SIZE     := 20
CTS_CLUSTER_DIAMETER := 50
HOLD_MARGIN_PS       := 15
HOLD_BUFFER_PCT      := 20

# Routing
ROUTE_MIN_LAYER   := M2
CLOCK_MIN_LAYER   := M4
# Capacity held back by global route on each layer. Holding back 0.5 of M2
# and 0.35 of M3 overflowed after the repair on global route.
ROUTE_ADJUSTMENT  := M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
ROUTE_END_ITER    := 64

# Finishing
# One set a threshold, since the filler placer matches each gap's implant
FILL_CELLS  := $(foreach vt,$(PLACE_VT),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS    := $(foreach vt,$(PLACE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH_TEMPLATE := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The kit's fakeram has an abstract only
GDS_ALLOW_EMPTY := fakeram.*

# Sign-off IR feed points, one for each bump site
POWER_SOURCE_LAYER := M9
POWER_SOURCE_PITCH := 32.4
POWER_SOURCES      := signoff/power_sources.toml
