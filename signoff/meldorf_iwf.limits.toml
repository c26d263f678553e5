# Meldorf-IWF sign-off limits
# Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF, from the specification.

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells, because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# No macro power is added: the SRAM's Liberty clock-pin energy already gives
# about 3 mW per SRAM at the core clock, the specification's figure.

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func_opt10", "func_opt7"]
period_ns = 0.904224
uncertainty_ns = [0.008, 0.027127]

[[timing.clock]]
name = ["eth_rx_clk0", "eth_rx_clk1"]
modes = ["func_opt10", "func_opt7"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func_opt10", "func_opt7"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["cpri_clk_10"]
modes = ["func_opt10", "func_opt7"]
period_ns = 2.712673
uncertainty_ns = [0.008, 0.081381]

[[timing.clock]]
name = ["cpri_clk_7"]
modes = ["func_opt10", "func_opt7"]
period_ns = 8.13802
uncertainty_ns = [0.008, 0.244141]

# Lane clocks at the mux outputs follow the selected option
[[timing.clock]]
name = ["lane_clk0", "lane_clk1"]
modes = ["func_opt10"]
period_ns = 2.712673
uncertainty_ns = [0.008, 0.081381]

[[timing.clock]]
name = ["lane_clk0", "lane_clk1"]
modes = ["func_opt7"]
period_ns = 8.13802
uncertainty_ns = [0.008, 0.244141]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ethernet receive
[[timing.port]]
name = ["eth0_rx_*", "eth1_rx_*"]
modes = ["func_opt10", "func_opt7"]
input_ns = [0.10, 1.15]

# CPRI lanes
[[timing.port]]
name = ["cpri0_tx_*", "cpri1_tx_*"]
modes = ["func_opt10"]
output_ns = [0.0, 1.22]

[[timing.port]]
name = ["cpri0_tx_*", "cpri1_tx_*"]
modes = ["func_opt7"]
output_ns = [0.0, 3.66]

# Frequency word and frame sync on core_clk
[[timing.port]]
name = ["pll_*"]
modes = ["func_opt10", "func_opt7"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["tu_*"]
modes = ["func_opt10", "func_opt7"]
input_ns = [0.0, 0.40]

# Register port on cfg_clk
[[timing.port]]
name = ["csr_*"]
modes = ["func_opt10", "func_opt7"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_iq_words_per_frame"
min = 90

# Outline fixed at RTL freeze: 52% utilization, 1.4:1, die 245.862 x 176.850 um
[[goal]]
figure = "die_area_um2"
min = 43480
max = 43481
