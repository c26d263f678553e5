# Meldorf-IWF clock crossings

# scan test paths
[[crossing]]
scheme = "synchroniser"
modes = ["scan_shift"]
from = ["rst_core_n"]
to = ["u_csr_port.u_core_up_sync.meta_reg"]
reason = "In scan_mode the core reset synchronizer is bypassed, so the core reset port feeds the cfg_clk synchronizer itself."

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["rst_core_n", "rst_eth0_n", "rst_eth1_n", "rst_cfg_n", "rst_lane0_n", "rst_lane1_n"]
to = [
  "u_csr_port.*", "u_frame_timer.*", "u_parser*.*", "u_ingress*.*", "u_classifier.*",
  "u_buffer_manager.*", "u_scheduler.*", "u_framer*.*", "u_egress*.*", "u_lane_tx*.*",
  "u_option_switch.*", "u_servo.*", "u_regs.*",
  "u_lane_mux*.on_opt*_reg", "u_lane_mux*.u_sync*.meta_reg",
]
reason = "In scan_mode the reset synchronizers and iwf_sync stages are bypassed, so the reset ports reach these flops directly, and scan_en overrides their functional inputs in shift."

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = [
  "u_csr_port.request_level_reg", "u_csr_port.answer_level_reg",
  "u_csr_port.pin_we_reg", "u_csr_port.pin_addr[*]_reg", "u_csr_port.pin_wdata[*]_reg",
  "u_csr_port.answer_rdata[*]_reg", "u_csr_port.answer_err_reg",
]
to = [
  "u_csr_port.request_level_reg", "u_csr_port.csr_ack_reg", "u_csr_port.csr_rdata[*]_reg",
  "u_csr_port.csr_err_reg", "clknet_*.ENA", "u_csr_port._*_.ENA", "u_csr_port._*__*.ENA",
  "u_csr_port.answer_level_reg", "u_csr_port.busy_reg", "u_csr_port.reg_req_reg",
  "u_csr_port.reg_we_reg", "u_csr_port.reg_addr[*]_reg", "u_csr_port.reg_wdata[*]_reg",
]
reason = "In scan_mode the handshake synchronizers are bypassed by their inputs, and scan_en overrides the functional inputs of these flops and clock gates in shift. After the tree a clock gate of another clock goes by the name of its output net (clknet_*), and the tree stage splits each core_clk clock gate into copies that keep its name with a suffix (NAME_1, NAME_2 and so on)."

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = [
  "u_ingress*.wr_gray[*]_reg", "u_ingress*.rd_gray[*]_reg", "u_ingress*.wr_active_reg",
  "u_ingress*.rd_active_reg", "u_ingress*.mem[*][*]_reg",
  "u_egress*.wr_gray[*]_reg", "u_egress*.rd_gray[*]_reg", "u_egress*.wr_active_reg",
  "u_egress*.rd_active_reg", "u_egress*.mem[*][*]_reg",
]
to = [
  "u_ingress*.wr_active_reg", "u_ingress*.wr_bin[*]_reg", "u_ingress*.wr_gray[*]_reg",
  "u_ingress*.rd_bin_seen[*]_reg", "clknet_*.ENA", "u_classifier._*_.ENA", "u_classifier._*__*.ENA",
  "u_egress*._*_.ENA", "u_egress*._*__*.ENA",
  "u_ingress*.rd_active_reg", "u_ingress*.rd_bin[*]_reg", "u_ingress*.rd_gray[*]_reg",
  "u_ingress*.wr_bin_seen[*]_reg",
  "u_parser*.state[*]_reg", "u_parser*.lost[*]_reg", "u_parser*.pend_valid_reg",
  "u_parser*.tail_reg",
  "u_classifier.take_valid_reg", "u_classifier.take_port_reg", "u_classifier.take_abort_reg",
  "u_classifier.take_kind[*]_reg", "u_classifier.take_data[*]_reg",
  "u_classifier.last_port_reg",
  "u_egress*.wr_active_reg", "u_egress*.wr_bin[*]_reg", "u_egress*.wr_gray[*]_reg",
  "u_egress*.rd_bin_seen[*]_reg",
  "u_egress*.rd_active_reg", "u_egress*.rd_bin[*]_reg", "u_egress*.rd_gray[*]_reg",
  "u_egress*.wr_bin_seen[*]_reg",
  "u_lane_tx*.running_reg", "u_lane_tx*.underrun_reg", "u_lane_tx*.word_data[*]_reg",
  "u_lane_tx*.word_ctrl[*]_reg", "u_lane_tx*.word_bf_start_reg",
]
reason = "In scan_mode the FIFO pointer and active flag synchronizers are bypassed by their inputs, and scan_en overrides the functional inputs of these flops and of the clock gates (and their copies from the tree stage) in shift."

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["u_frame_timer.time_gray[*]_reg"]
to = ["u_parser*.time_bin[*]_reg"]
reason = "In scan_mode the time synchronizer is bypassed by its input, and scan_en overrides the functional input of the stamp register in shift."

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = [
  "u_option_switch.sel_opt7_reg", "u_lane_mux*.on_opt*_reg",
  "u_lane_tx*.running_reg", "u_lane_tx*.underrun_reg",
]
to = [
  "u_lane_mux*.u_sync*.meta_reg", "u_lane_mux*.on_opt*_reg",
  "u_option_switch.state[*]_reg", "u_option_switch.flush_reg", "u_option_switch.flush_left[*]_reg",
  "u_servo.target_valid_reg", "u_servo.fill_valid_reg", "u_servo.fill_target[*]_reg",
  "u_servo.fill_error[*]_reg", "u_regs.page_part[*]_reg",
]
reason = "In scan_mode the lane mux enable stages and the lane status synchronizer are bypassed by their inputs, and scan_en overrides the functional inputs of these flops in shift."

# reset ports
[[crossing]]
scheme = "other"
from = ["rst_eth0_n", "rst_eth1_n", "rst_lane0_n", "rst_lane1_n"]
to = ["u_ingress*.wr_active_reg", "u_egress*.rd_active_reg"]
reason = "The receive and lane reset ports clear the active flag of their FIFO side at once, because that side's clock can stop while the port is in reset. The flag is no synchronizer stage: it feeds its side's logic, and the far side takes it through a two-flop synchronizer. Its release is synchronous, since the side's synchronized reset holds the flag's input low for two edges after the port rises. The bench's resets_alone and resets_together runs (random power-up state) check it with the FIFO's occupancy assertions."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_eth0_n", "rst_eth1_n", "rst_cfg_n", "rst_lane0_n", "rst_lane1_n"]
to = [
  "u_rst_core.meta_reg", "u_rst_core.rst_q_reg", "u_rst_eth0.meta_reg", "u_rst_eth0.rst_q_reg",
  "u_rst_eth1.meta_reg", "u_rst_eth1.rst_q_reg", "u_rst_cfg.meta_reg", "u_rst_cfg.rst_q_reg",
  "u_rst_lane*.meta_reg", "u_rst_lane*.rst_q_reg",
  "u_lane_mux*.u_rst*.meta_reg", "u_lane_mux*.u_rst*.rst_q_reg",
]
reason = "Each reset port asserts its iwf_reset_sync chains asynchronously, and each chain releases it on its own clock."

# core reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.rst_q_reg"]
to = ["u_csr_port.u_core_up_sync.meta_reg"]
reason = "The register port samples the core reset level through a two-flop synchronizer and refuses requests while the core is in reset."

# FIFO pointers and active flags
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*.wr_gray[*]_reg", "u_ingress*.rd_gray[*]_reg", "u_egress*.wr_gray[*]_reg", "u_egress*.rd_gray[*]_reg"]
to = [
  "u_ingress*.u_sync_wr_gray.meta[*]_reg", "u_ingress*.u_sync_rd_gray.meta[*]_reg",
  "u_egress*.u_sync_wr_gray.meta[*]_reg", "u_egress*.u_sync_rd_gray.meta[*]_reg",
]
reason = "The FIFO pointers are Gray coded and cross through two-flop synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*.wr_active_reg", "u_ingress*.rd_active_reg", "u_egress*.wr_active_reg", "u_egress*.rd_active_reg"]
to = [
  "u_ingress*.u_sync_wr_active.meta_reg", "u_ingress*.u_sync_rd_active.meta_reg",
  "u_egress*.u_sync_wr_active.meta_reg", "u_egress*.u_sync_rd_active.meta_reg",
]
reason = "Each FIFO side's active flag is a level that the other side samples through a two-flop synchronizer."

# frame time
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_timer.time_gray[*]_reg"]
to = ["u_parser*.u_sync_time.meta[*]_reg"]
reason = "The nanosecond count is Gray coded and moves by at most one per core cycle, so each parser samples it through a two-flop synchronizer."

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request_level_reg", "u_csr_port.answer_level_reg"]
to = ["u_csr_port.u_request_sync.meta_reg", "u_csr_port.u_answer_sync.meta_reg"]
reason = "The request and answer levels of the four-phase handshake cross through two-flop synchronizers."

# lane status
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_tx*.running_reg", "u_lane_tx*.underrun_reg", "u_lane_mux*.on_opt*_reg"]
to = ["u_option_switch.u_lane_sync.meta[*]_reg"]
reason = "The lane status and mux enable levels enter core_clk through a two-flop synchronizer."

# lane mux enable stages
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_mux*.on_opt*_reg", "u_option_switch.sel_opt7_reg"]
to = ["u_lane_mux*.u_sync*.meta_reg"]
gated_by = ["u_option_switch.sel_opt7_reg", "u_lane_mux*.on_opt*_reg"]
reason = "Each enable stage samples the select, gated by the other source's enable, in two flops of its own clock, as in a glitch-free clock mux."

# register port mailbox
[[crossing]]
scheme = "qualified"
from = ["u_csr_port.pin_we_reg", "u_csr_port.pin_addr[*]_reg", "u_csr_port.pin_wdata[*]_reg"]
to = ["u_csr_port.reg_we_reg", "u_csr_port.reg_addr[*]_reg", "u_csr_port.reg_wdata[*]_reg"]
reason = "The master holds the request words until csr_ack, and core_clk takes them only after the synchronized request level."

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.answer_rdata[*]_reg", "u_csr_port.answer_err_reg"]
to = ["u_csr_port.csr_rdata[*]_reg", "u_csr_port.csr_err_reg"]
reason = "The answer words stay unchanged until the next access, and cfg_clk takes them only after the synchronized answer level."

# FIFO storage
[[crossing]]
scheme = "qualified"
from = ["u_ingress*.mem[*][*]_reg"]
to = ["u_classifier.take_data[*]_reg", "u_classifier.take_kind[*]_reg"]
reason = "The classifier takes an ingress word only while the synchronized write pointer shows it written."

[[crossing]]
scheme = "qualified"
from = ["u_egress*.mem[*][*]_reg"]
to = [
  "u_egress*.rd_bin[*]_reg", "u_egress*.rd_gray[*]_reg",
  "u_lane_tx*.running_reg", "u_lane_tx*.underrun_reg",
  "u_lane_tx*.word_data[*]_reg", "u_lane_tx*.word_ctrl[*]_reg", "u_lane_tx*.word_bf_start_reg",
]
reason = "The lane stage uses an egress word only while the synchronized write pointer shows it written."
