# Meldorf-IWF port budgets
#
# Budgets count from the mean clock arrival at the port registers. Times in ps,
# loads in fF.

source /opt/signoff/sdc.tcl

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10.0 [all_outputs]

# Measure each clock's mean arrival once, ahead of every port delay, because
# each delay set before a measurement makes it time the whole design again
foreach clock {core_clk eth_rx_clk0 eth_rx_clk1 cfg_clk lane_clk0 lane_clk1 cpri_clk_10 cpri_clk_7} {
    set mean_arrival($clock) [at_mean_arrival $clock]
}
set core_arrival  $mean_arrival(core_clk)
set eth0_arrival  $mean_arrival(eth_rx_clk0)
set eth1_arrival  $mean_arrival(eth_rx_clk1)
set cfg_arrival   $mean_arrival(cfg_clk)
set lane0_arrival $mean_arrival(lane_clk0)
set lane1_arrival $mean_arrival(lane_clk1)

if {$iwf_mode ne "scan_shift"} {

    # Ethernet receive
    set_input_delay {*}$eth0_arrival -max 1150.0 [get_ports eth0_rx_*]
    set_input_delay {*}$eth0_arrival -min 100.0 [get_ports eth0_rx_*]
    set_input_delay {*}$eth1_arrival -max 1150.0 [get_ports eth1_rx_*]
    set_input_delay {*}$eth1_arrival -min 100.0 [get_ports eth1_rx_*]

    # CPRI lanes
    if {$iwf_mode eq "func_opt7"} {
        set lane_budget 3660.0
    } else {
        set lane_budget 1220.0
    }
    set_output_delay {*}$lane0_arrival -max $lane_budget [get_ports cpri0_tx_*]
    set_output_delay {*}$lane0_arrival -min 0.0 [get_ports cpri0_tx_*]
    set_output_delay {*}$lane1_arrival -max $lane_budget [get_ports cpri1_tx_*]
    set_output_delay {*}$lane1_arrival -min 0.0 [get_ports cpri1_tx_*]

    # frequency word and frame sync
    set_output_delay {*}$core_arrival -max 450.0 [get_ports pll_*]
    set_output_delay {*}$core_arrival -min 0.0 [get_ports pll_*]
    set_input_delay {*}$core_arrival -max 400.0 [get_ports tu_frame_sync]
    set_input_delay {*}$core_arrival -min 0.0 [get_ports tu_frame_sync]

    # register port
    set_input_delay {*}$cfg_arrival -max 4000.0 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
    set_input_delay {*}$cfg_arrival -min 0.0 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
    set_output_delay {*}$cfg_arrival -max 4500.0 [get_ports {csr_ack csr_rdata* csr_err}]
    set_output_delay {*}$cfg_arrival -min 0.0 [get_ports {csr_ack csr_rdata* csr_err}]

    # Scan ports have no functional budget, so they take half of their chain clock's period.
    set scan_share 0.5

    if {[info exists iwf_flow] && $iwf_flow} {
        # The flow leaves scan_en free for shift hold repair, and it is static in the functional modes.
        set_false_path -from [get_ports scan_en]
    }

} else {

    # Ethernet receive at the tester's pace
    set_input_delay {*}$eth0_arrival -max 4000.0 [get_ports {eth0_rx_* rst_eth0_n}]
    set_input_delay {*}$eth0_arrival -min 0.0 [get_ports {eth0_rx_* rst_eth0_n}]
    set_input_delay {*}$eth1_arrival -max 4000.0 [get_ports {eth1_rx_* rst_eth1_n}]
    set_input_delay {*}$eth1_arrival -min 0.0 [get_ports {eth1_rx_* rst_eth1_n}]

    # CPRI lanes, both on the test path
    set_output_delay {*}$lane0_arrival -max 4000.0 [get_ports cpri0_tx_*]
    set_output_delay {*}$lane0_arrival -min 0.0 [get_ports cpri0_tx_*]
    set_output_delay {*}$lane1_arrival -max 4000.0 [get_ports cpri1_tx_*]
    set_output_delay {*}$lane1_arrival -min 0.0 [get_ports cpri1_tx_*]
    set_input_delay {*}$lane0_arrival -max 4000.0 [get_ports rst_lane0_n]
    set_input_delay {*}$lane0_arrival -min 0.0 [get_ports rst_lane0_n]
    set_input_delay {*}$lane1_arrival -max 4000.0 [get_ports rst_lane1_n]
    set_input_delay {*}$lane1_arrival -min 0.0 [get_ports rst_lane1_n]

    # core pins
    set_output_delay {*}$core_arrival -max 4000.0 [get_ports pll_*]
    set_output_delay {*}$core_arrival -min 0.0 [get_ports pll_*]
    set_input_delay {*}$core_arrival -max 4000.0 [get_ports {tu_frame_sync rst_core_n}]
    set_input_delay {*}$core_arrival -min 0.0 [get_ports {tu_frame_sync rst_core_n}]

    # register port
    set_input_delay {*}$cfg_arrival -max 4000.0 [get_ports {csr_req csr_we csr_addr* csr_wdata* rst_cfg_n}]
    set_input_delay {*}$cfg_arrival -min 0.0 [get_ports {csr_req csr_we csr_addr* csr_wdata* rst_cfg_n}]
    set_output_delay {*}$cfg_arrival -max 4000.0 [get_ports {csr_ack csr_rdata* csr_err}]
    set_output_delay {*}$cfg_arrival -min 0.0 [get_ports {csr_ack csr_rdata* csr_err}]

    set scan_share 0.4

    # scan enable reaches every domain
    set first 1
    foreach clock {core_clk eth_rx_clk0 eth_rx_clk1 cfg_clk lane_clk0 lane_clk1 cpri_clk_10 cpri_clk_7} {
        set arrival $mean_arrival($clock)
        set extra [expr {$first ? {} : {-add_delay}}]
        set_input_delay {*}$arrival {*}$extra -max 4000.0 [get_ports scan_en]
        set_input_delay {*}$arrival -add_delay -min 0.0 [get_ports scan_en]
        set first 0
    }
}

# scan chains, one port each, in the order that the flow stitches them:
# core_clk on 0 to 22, then the small domains
set chain_clocks {eth_rx_clk0 eth_rx_clk0 eth_rx_clk1 eth_rx_clk1 cfg_clk lane_clk0 lane_clk1 cpri_clk_10 cpri_clk_7}
for {set chain 0} {$chain < 32} {incr chain} {
    set small [expr {$chain - 23}]
    set clock [expr {$small >= 0 ? [lindex $chain_clocks $small] : "core_clk"}]
    set arrival $mean_arrival($clock)
    set scan_budget [expr {$scan_share * $iwf_period($clock)}]
    set_input_delay {*}$arrival -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
}
