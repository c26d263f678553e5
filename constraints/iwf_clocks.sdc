# Meldorf-IWF clocks
#
# Read from the project root after iwf_mode is set to func_opt10, func_opt7 or
# scan_shift. Times are in ps. The flow sets iwf_flow to 1 before reading, which
# leaves scan_en free in every scene.

set shift [expr {$iwf_mode eq "scan_shift"}]

# periods
if {$shift} {
    set core_period  10000.0
    set eth_period   10000.0
    set cfg_period   10000.0
    set opt10_period 10000.0
    set opt7_period  10000.0
} else {
    set core_period  904.224
    set eth_period   2560.0
    set cfg_period   10000.0
    set opt10_period 2712.673
    set opt7_period  8138.02
}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Ethernet receive clocks
create_clock -name eth_rx_clk0 -period $eth_period [get_ports eth_rx_clk0]
create_clock -name eth_rx_clk1 -period $eth_period [get_ports eth_rx_clk1]

# register port clock
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# CPRI clocks from the PLL
create_clock -name cpri_clk_10 -period $opt10_period [get_ports cpri_clk_10]
create_clock -name cpri_clk_7 -period $opt7_period [get_ports cpri_clk_7]

# test mode
# scan_mode is static, 1 only in scan shift, and selects the mux test path there
set_case_analysis $shift [get_ports scan_mode]

# The flow leaves scan_en free so that shift paths get hold repair in every scene; sign-off holds it at 0 in the functional modes.
if {!$shift && !([info exists iwf_flow] && $iwf_flow)} {
    set_case_analysis 0 [get_ports scan_en]
}

# lane clock select
foreach lane {0 1} {
    if {$iwf_mode eq "func_opt7"} {
        # Option 7 holds the lane mux on cpri_clk_7, so the option-10 gated clock is off at the OR gate
        set_case_analysis 0 [get_pins u_lane_mux${lane}.u_or/A]
        set lane_source cpri_clk_7
    } elseif {$iwf_mode eq "func_opt10"} {
        # Option 10 holds the lane mux on cpri_clk_10, so the option-7 gated clock is off at the OR gate
        set_case_analysis 0 [get_pins u_lane_mux${lane}.u_or/B]
        set lane_source cpri_clk_10
    } else {
        set lane_source cpri_clk_10
    }
    create_generated_clock -name lane_clk${lane} -combinational -source [get_ports $lane_source] [get_pins u_lane_mux${lane}.u_test_mux/Y]
}

# uncertainty, 3% of each period for setup
foreach clock {core_clk eth_rx_clk0 eth_rx_clk1 cfg_clk cpri_clk_10 cpri_clk_7 lane_clk0 lane_clk1} {
    set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $eth_period}] [get_clocks {eth_rx_clk0 eth_rx_clk1}]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks cfg_clk]
set_clock_uncertainty -setup [expr {0.03 * $opt10_period}] [get_clocks cpri_clk_10]
set_clock_uncertainty -setup [expr {0.03 * $opt7_period}] [get_clocks cpri_clk_7]
if {$iwf_mode eq "func_opt7"} {
    set lane_period $opt7_period
} else {
    set lane_period $opt10_period
}
set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_clocks {lane_clk0 lane_clk1}]

# periods by clock name, for the crossing bounds
array set iwf_period [list \
    core_clk $core_period eth_rx_clk0 $eth_period eth_rx_clk1 $eth_period cfg_clk $cfg_period \
    cpri_clk_10 $opt10_period cpri_clk_7 $opt7_period lane_clk0 $lane_period lane_clk1 $lane_period]
if {$shift} {
    set iwf_period(lane_clk0) $opt10_period
    set iwf_period(lane_clk1) $opt10_period
}

# propagated clocks once the tree is built
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their cell delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
