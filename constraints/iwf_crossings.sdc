# Meldorf-IWF clock crossings
#
# Every crossing between these clocks passes a Gray-pointer FIFO, a level
# handshake or a two-flop synchronizer. Each is bounded to 80% of the faster
# clock's period; the rest covers the clock skew that the bound ignores, so a
# Gray pointer that moves on consecutive edges never mixes three values.

proc iwf_bound {from to} {
    return [expr {0.8 * min($::iwf_period($from), $::iwf_period($to))}]
}

# receive ports and core
foreach {from to} {eth_rx_clk0 core_clk core_clk eth_rx_clk0 eth_rx_clk1 core_clk core_clk eth_rx_clk1} {
    # Ingress FIFO pointers and words, and the Gray time count, cross here through synchronizers.
    set_max_delay -ignore_clock_latency [iwf_bound $from $to] -from [get_clocks $from] -to [get_clocks $to]
    # Hold does not apply across these asynchronous clocks, because the synchronizer resolves the sample.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# lanes and core
foreach {from to} {core_clk lane_clk0 lane_clk0 core_clk core_clk lane_clk1 lane_clk1 core_clk} {
    # Egress FIFO pointers and words, and the lane status, cross here through synchronizers.
    set_max_delay -ignore_clock_latency [iwf_bound $from $to] -from [get_clocks $from] -to [get_clocks $to]
    # Hold does not apply across these asynchronous clocks, because the synchronizer resolves the sample.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# register port and core
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    # The mailbox words are held stable while the request and answer levels cross through synchronizers.
    set_max_delay -ignore_clock_latency [iwf_bound $from $to] -from [get_clocks $from] -to [get_clocks $to]
    # Hold does not apply across these asynchronous clocks, because the synchronizer resolves the sample.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# lane mux enable stages
foreach {from to} {core_clk cpri_clk_10 core_clk cpri_clk_7 cpri_clk_10 cpri_clk_7 cpri_clk_7 cpri_clk_10 cpri_clk_10 core_clk cpri_clk_7 core_clk} {
    # The option select and each source's enable state cross here through synchronizers.
    set_max_delay -ignore_clock_latency [iwf_bound $from $to] -from [get_clocks $from] -to [get_clocks $to]
    # Hold does not apply across these asynchronous clocks, because the synchronizer resolves the sample.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# FIFO storage
# A stored word and its pointer change on the same write edge, but the pointer takes two
# destination edges to cross and the word is read at least one edge after that, so each word
# gets one destination period.
foreach {cells to} {{u_ingress0.mem* u_ingress1.mem*} core_clk {u_egress0.mem*} lane_clk0 {u_egress1.mem*} lane_clk1} {
    # Storage words are held for two destination edges before they are read, so one destination period bounds them.
    set_max_delay -ignore_clock_latency $iwf_period($to) -from [get_cells $cells] -to [get_clocks $to]
}

# asynchronous resets
if {$iwf_mode ne "scan_shift"} {
    foreach {port clock} {rst_core_n core_clk rst_eth0_n eth_rx_clk0 rst_eth1_n eth_rx_clk1 rst_cfg_n cfg_clk rst_lane0_n cpri_clk_10 rst_lane1_n cpri_clk_10} {
        # A reset port asserts its synchronizer's flops asynchronously, so only its wire delay is bounded.
        set_max_delay $iwf_period($clock) -from [get_ports $port]
        # Removal does not apply to an asynchronous assertion, because release is synchronized inside.
        set_false_path -hold -from [get_ports $port]
    }
}
