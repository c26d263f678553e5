// Meldorf-IWF eCPRI to CPRI interworking block

module meldorf_iwf #(
  parameter int NUM_CONTEXTS = 8
) (
  // core clock and timing unit
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        tu_frame_sync,
  output logic [31:0] pll_freq_word,
  output logic        pll_freq_update,

  // Ethernet receive 0
  input  logic        eth_rx_clk0,
  input  logic        rst_eth0_n,
  input  logic [63:0] eth0_rx_data,
  input  logic        eth0_rx_valid,
  input  logic        eth0_rx_sop,
  input  logic        eth0_rx_eop,
  input  logic [2:0]  eth0_rx_empty,
  input  logic        eth0_rx_err,

  // Ethernet receive 1
  input  logic        eth_rx_clk1,
  input  logic        rst_eth1_n,
  input  logic [63:0] eth1_rx_data,
  input  logic        eth1_rx_valid,
  input  logic        eth1_rx_sop,
  input  logic        eth1_rx_eop,
  input  logic [2:0]  eth1_rx_empty,
  input  logic        eth1_rx_err,

  // CPRI lanes
  input  logic        cpri_clk_10,
  input  logic        cpri_clk_7,
  input  logic        rst_lane0_n,
  input  logic        rst_lane1_n,
  output logic [63:0] cpri0_tx_data,
  output logic [7:0]  cpri0_tx_ctrl,
  output logic        cpri0_tx_bf_start,
  output logic [63:0] cpri1_tx_data,
  output logic [7:0]  cpri1_tx_ctrl,
  output logic        cpri1_tx_bf_start,

  // register port
  input  logic        cfg_clk,
  input  logic        rst_cfg_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_err,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  import iwf_pkg::*;

  localparam int N     = NUM_CONTEXTS;
  localparam int CTX_W = $clog2(NUM_CONTEXTS);

  // chains are stitched after placement
  assign scan_out = '0;

  // lane clocks
  logic       lane_clk0;
  logic       lane_clk1;
  logic       sel_opt7;
  logic [1:0] on_opt10;
  logic [1:0] on_opt7;

  iwf_clock_mux u_lane_mux0 (
    .clk_opt10 (cpri_clk_10),
    .clk_opt7  (cpri_clk_7),
    .rst_n     (rst_lane0_n),
    .sel_opt7  (sel_opt7),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (lane_clk0),
    .on_opt10  (on_opt10[0]),
    .on_opt7   (on_opt7[0])
  );

  iwf_clock_mux u_lane_mux1 (
    .clk_opt10 (cpri_clk_10),
    .clk_opt7  (cpri_clk_7),
    .rst_n     (rst_lane1_n),
    .sel_opt7  (sel_opt7),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (lane_clk1),
    .on_opt10  (on_opt10[1]),
    .on_opt7   (on_opt7[1])
  );

  // domain resets
  logic core_rst_n;
  logic eth0_rst_n;
  logic eth1_rst_n;
  logic cfg_rst_n;
  logic lane0_rst_n;
  logic lane1_rst_n;

  iwf_reset_sync u_rst_core  (.clk(core_clk),    .rst_in_n(rst_core_n),  .scan_mode(scan_mode), .rst_out_n(core_rst_n));
  iwf_reset_sync u_rst_eth0  (.clk(eth_rx_clk0), .rst_in_n(rst_eth0_n),  .scan_mode(scan_mode), .rst_out_n(eth0_rst_n));
  iwf_reset_sync u_rst_eth1  (.clk(eth_rx_clk1), .rst_in_n(rst_eth1_n),  .scan_mode(scan_mode), .rst_out_n(eth1_rst_n));
  iwf_reset_sync u_rst_cfg   (.clk(cfg_clk),     .rst_in_n(rst_cfg_n),   .scan_mode(scan_mode), .rst_out_n(cfg_rst_n));
  iwf_reset_sync u_rst_lane0 (.clk(lane_clk0),   .rst_in_n(rst_lane0_n), .scan_mode(scan_mode), .rst_out_n(lane0_rst_n));
  iwf_reset_sync u_rst_lane1 (.clk(lane_clk1),   .rst_in_n(rst_lane1_n), .scan_mode(scan_mode), .rst_out_n(lane1_rst_n));

  // register port
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  iwf_csr_port u_csr_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .csr_err    (csr_err),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

  // context table and global settings
  logic [N-1:0]        ctx_enable;
  logic [N-1:0]        ctx_lane;
  logic [N-1:0][15:0]  ctx_eaxc;
  logic [N-1:0][10:0]  ctx_base;
  logic [N-1:0][6:0]   ctx_msg_len;
  logic [N-1:0][5:0]   ctx_slots;
  logic [N-1:0][15:0]  ctx_start_seq;
  logic [N-1:0][27:0]  ctx_air_time;
  logic [N-1:0][7:0]   ctx_cont_pos;
  logic [N-1:0][7:0]   ctx_cont_len;

  logic        opt7_req;
  logic        sync_arm;
  logic [11:0] sync_bfn;
  logic [31:0] inc_nominal;
  logic        servo_enable;
  logic [31:0] servo_window;
  logic [4:0]  servo_kp_shift;
  logic [4:0]  servo_ki_shift;
  logic [4:0]  servo_est_shift;
  logic [2:0]  servo_reseed_shift;
  logic        pll_enable;
  logic [31:0] pll_nominal;
  logic [4:0]  pll_kp_shift;
  logic [4:0]  pll_ki_shift;
  logic [4:0]  pll_fill_target;

  // frame timer
  logic               opt7;
  logic               sync_armed;
  logic signed [23:0] trim;
  logic               trim_valid;
  logic [31:0]        time_ns;
  logic [31:0]        time_gray;
  logic               step10;
  logic [6:0]         pos10;
  logic               step7;
  logic [4:0]         pos7;
  logic               bf_start;
  logic [7:0]         bf_x;
  logic [7:0]         hfn;
  logic [11:0]        bfn;

  iwf_frame_timer u_frame_timer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .tu_frame_sync (tu_frame_sync),
    .sync_arm      (sync_arm),
    .sync_bfn      (sync_bfn),
    .sync_armed    (sync_armed),
    .opt7          (opt7),
    .inc_nominal   (inc_nominal),
    .trim          (trim),
    .trim_valid    (trim_valid),
    .time_ns       (time_ns),
    .time_gray     (time_gray),
    .step10        (step10),
    .pos10         (pos10),
    .step7         (step7),
    .pos7          (pos7),
    .bf_start      (bf_start),
    .bf_x          (bf_x),
    .hfn           (hfn),
    .bfn           (bfn)
  );

  // Ethernet ingress
  logic        in0_wr_en;
  logic [65:0] in0_wr_data;
  logic        in0_wr_ready;
  logic [4:0]  in0_wr_count;
  logic        in0_valid;
  logic [65:0] in0_data;
  logic        in0_pop;
  logic        in1_wr_en;
  logic [65:0] in1_wr_data;
  logic        in1_wr_ready;
  logic [4:0]  in1_wr_count;
  logic        in1_valid;
  logic [65:0] in1_data;
  logic        in1_pop;
  logic        in0_abort;
  logic        in1_abort;

  iwf_eth_parser u_parser0 (
    .clk           (eth_rx_clk0),
    .rst_n         (eth0_rst_n),
    .scan_mode     (scan_mode),
    .rx_data       (eth0_rx_data),
    .rx_valid      (eth0_rx_valid),
    .rx_sop        (eth0_rx_sop),
    .rx_eop        (eth0_rx_eop),
    .rx_empty      (eth0_rx_empty),
    .rx_err        (eth0_rx_err),
    .time_gray     (time_gray),
    .fifo_wr_en    (in0_wr_en),
    .fifo_wr_data  (in0_wr_data),
    .fifo_wr_ready (in0_wr_ready),
    .fifo_wr_count (in0_wr_count)
  );

  iwf_eth_parser u_parser1 (
    .clk           (eth_rx_clk1),
    .rst_n         (eth1_rst_n),
    .scan_mode     (scan_mode),
    .rx_data       (eth1_rx_data),
    .rx_valid      (eth1_rx_valid),
    .rx_sop        (eth1_rx_sop),
    .rx_eop        (eth1_rx_eop),
    .rx_empty      (eth1_rx_empty),
    .rx_err        (eth1_rx_err),
    .time_gray     (time_gray),
    .fifo_wr_en    (in1_wr_en),
    .fifo_wr_data  (in1_wr_data),
    .fifo_wr_ready (in1_wr_ready),
    .fifo_wr_count (in1_wr_count)
  );

  iwf_async_fifo #(.WIDTH(REC_W), .DEPTH_LOG2(4), .WR_CLOCK_STOPS(1'b1)) u_ingress0 (
    .wr_clk    (eth_rx_clk0),
    .wr_arst_n (rst_eth0_n),
    .wr_rst_n  (eth0_rst_n),
    .wr_flush  (1'b0),
    .wr_en     (in0_wr_en),
    .wr_data   (in0_wr_data),
    .wr_ready  (in0_wr_ready),
    .wr_count  (in0_wr_count),
    .rd_clk    (core_clk),
    .rd_arst_n (1'b1),
    .rd_rst_n  (core_rst_n),
    .rd_en     (in0_pop),
    .rd_data   (in0_data),
    .rd_valid  (in0_valid),
    .rd_count  (),
    .rd_peer_reset (in0_abort),
    .scan_mode (scan_mode)
  );

  iwf_async_fifo #(.WIDTH(REC_W), .DEPTH_LOG2(4), .WR_CLOCK_STOPS(1'b1)) u_ingress1 (
    .wr_clk    (eth_rx_clk1),
    .wr_arst_n (rst_eth1_n),
    .wr_rst_n  (eth1_rst_n),
    .wr_flush  (1'b0),
    .wr_en     (in1_wr_en),
    .wr_data   (in1_wr_data),
    .wr_ready  (in1_wr_ready),
    .wr_count  (in1_wr_count),
    .rd_clk    (core_clk),
    .rd_arst_n (1'b1),
    .rd_rst_n  (core_rst_n),
    .rd_en     (in1_pop),
    .rd_data   (in1_data),
    .rd_valid  (in1_valid),
    .rd_count  (),
    .rd_peer_reset (in1_abort),
    .scan_mode (scan_mode)
  );

  // classification
  logic             rec_valid;
  logic             rec_port;
  logic [1:0]       rec_kind;
  logic [63:0]      rec_data;
  logic [CTX_W-1:0] rec_ctx;
  logic             rec_ready;
  logic             dm_valid;
  logic             dm_port;
  logic [1:0]       dm_kind;
  logic [63:0]      dm_data;
  logic [1:0]       ev_rx_frame;
  logic [1:0]       ev_rx_bad;
  logic [1:0]       ev_rx_dropped;
  logic [1:0]       ev_rx_unknown;
  logic [1:0][7:0]  ev_rx_overflow;

  iwf_classifier #(.NUM_CONTEXTS(N)) u_classifier (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .in0_valid      (in0_valid),
    .in0_data       (in0_data),
    .in0_pop        (in0_pop),
    .in1_valid      (in1_valid),
    .in1_data       (in1_data),
    .in1_pop        (in1_pop),
    .in0_abort      (in0_abort),
    .in1_abort      (in1_abort),
    .ctx_enable     (ctx_enable),
    .ctx_eaxc       (ctx_eaxc),
    .ctx_msg_len    (ctx_msg_len),
    .rec_valid      (rec_valid),
    .rec_port       (rec_port),
    .rec_kind       (rec_kind),
    .rec_data       (rec_data),
    .rec_ctx        (rec_ctx),
    .rec_ready      (rec_ready),
    .dm_valid       (dm_valid),
    .dm_port        (dm_port),
    .dm_kind        (dm_kind),
    .dm_data        (dm_data),
    .ev_rx_frame    (ev_rx_frame),
    .ev_rx_bad      (ev_rx_bad),
    .ev_rx_dropped  (ev_rx_dropped),
    .ev_rx_unknown  (ev_rx_unknown),
    .ev_rx_overflow (ev_rx_overflow)
  );

  // pool and playout
  logic [N-1:0][15:0] ref_seq;
  logic [N-1:0][4:0]  ref_slot;
  logic [N-1:0]       slot_open;
  logic [N-1:0][31:0] committed;
  logic               commit_req_valid;
  logic [CTX_W-1:0]   commit_req_ctx;
  logic [4:0]         commit_req_slot;
  logic [15:0]        commit_req_seq;
  logic [N-1:0]       ev_seqerr;
  logic [N-1:0]       ev_overrun_wr;
  logic [N-1:0]       ev_overrun_late;
  logic [N-1:0]       ev_msg;
  logic [N-1:0]       ev_underrun;
  logic               rd_req_valid;
  logic [CTX_W-1:0]   rd_req_ctx;
  logic [10:0]        rd_req_addr;
  logic               rd_req_zero;
  logic [N-1:0]       buf_clear;
  logic               wr_wait_valid;
  logic [2:0]         wr_wait_bank;
  logic [N-1:0][1:0]  buf_words;
  logic [N-1:0][3:0]  buf_samples;
  logic [N-1:0][31:0] buf_sample0;
  logic [N-1:0][31:0] buf_sample1;
  logic [N-1:0]       take_one0;
  logic [N-1:0]       take_two0;
  logic [N-1:0]       take_one1;
  logic [N-1:0]       take_two1;
  logic [N-1:0]       ctx_playing;
  logic [N-1:0][1:0]  ctx_phase;

  iwf_buffer_manager #(.NUM_CONTEXTS(N)) u_buffer_manager (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .rec_valid        (rec_valid),
    .rec_port         (rec_port),
    .rec_kind         (rec_kind),
    .rec_data         (rec_data),
    .rec_ctx          (rec_ctx),
    .rec_ready        (rec_ready),
    .ctx_enable       (ctx_enable),
    .ctx_base         (ctx_base),
    .ctx_msg_len      (ctx_msg_len),
    .ctx_slots        (ctx_slots),
    .ctx_start_seq    (ctx_start_seq),
    .ref_seq          (ref_seq),
    .ref_slot         (ref_slot),
    .slot_open        (slot_open),
    .committed        (committed),
    .commit_req_valid (commit_req_valid),
    .commit_req_ctx   (commit_req_ctx),
    .commit_req_slot  (commit_req_slot),
    .commit_req_seq   (commit_req_seq),
    .ev_seqerr        (ev_seqerr),
    .ev_overrun_wr    (ev_overrun_wr),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ctx       (rd_req_ctx),
    .rd_req_addr      (rd_req_addr),
    .rd_req_zero      (rd_req_zero),
    .buf_clear        (buf_clear),
    .buf_words        (buf_words),
    .buf_samples      (buf_samples),
    .buf_sample0      (buf_sample0),
    .buf_sample1      (buf_sample1),
    .take_one         (take_one0 | take_one1),
    .take_two         (take_two0 | take_two1),
    .wr_wait_valid    (wr_wait_valid),
    .wr_wait_bank     (wr_wait_bank)
  );

  iwf_scheduler #(.NUM_CONTEXTS(N)) u_scheduler (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .bf_start         (bf_start),
    .bf_x             (bf_x),
    .hfn              (hfn),
    .bfn              (bfn),
    .ctx_enable       (ctx_enable),
    .ctx_base         (ctx_base),
    .ctx_msg_len      (ctx_msg_len),
    .ctx_slots        (ctx_slots),
    .ctx_start_seq    (ctx_start_seq),
    .ctx_air_time     (ctx_air_time),
    .commit_req_valid (commit_req_valid),
    .commit_req_ctx   (commit_req_ctx),
    .commit_req_slot  (commit_req_slot),
    .commit_req_seq   (commit_req_seq),
    .ref_seq          (ref_seq),
    .ref_slot         (ref_slot),
    .slot_open        (slot_open),
    .committed        (committed),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ctx       (rd_req_ctx),
    .rd_req_addr      (rd_req_addr),
    .rd_req_zero      (rd_req_zero),
    .buf_words        (buf_words),
    .wr_wait_valid    (wr_wait_valid),
    .wr_wait_bank     (wr_wait_bank),
    .buf_clear        (buf_clear),
    .ctx_playing      (ctx_playing),
    .ctx_phase        (ctx_phase),
    .ev_msg           (ev_msg),
    .ev_overrun_late  (ev_overrun_late),
    .ev_underrun      (ev_underrun)
  );

  // option switchover
  logic       framer_run;
  logic       egress_flush;
  logic       switch_busy;
  logic [1:0] lane_running;
  logic [1:0] lane_underrun;
  logic [1:0] lane_running_sync;
  logic [1:0] lane_underrun_sync;

  iwf_option_switch u_option_switch (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .opt7_req           (opt7_req),
    .bf_start           (bf_start),
    .on_opt10           (on_opt10),
    .on_opt7            (on_opt7),
    .lane_running       (lane_running),
    .lane_underrun      (lane_underrun),
    .sel_opt7           (sel_opt7),
    .opt7               (opt7),
    .run                (framer_run),
    .flush              (egress_flush),
    .busy               (switch_busy),
    .lane_running_sync  (lane_running_sync),
    .lane_underrun_sync (lane_underrun_sync)
  );

  // framers and egress
  logic        eg0_wr_en;
  logic [72:0] eg0_wr_data;
  logic        eg0_wr_ready;
  logic [4:0]  eg0_wr_count;
  logic        eg0_valid;
  logic [72:0] eg0_data;
  logic [4:0]  eg0_count;
  logic        eg0_pop;
  logic        eg1_wr_en;
  logic [72:0] eg1_wr_data;
  logic        eg1_wr_ready;
  logic [4:0]  eg1_wr_count;
  logic        eg1_valid;
  logic [72:0] eg1_data;
  logic [4:0]  eg1_count;
  logic        eg1_pop;

  iwf_framer #(.NUM_CONTEXTS(N), .LANE(1'b0)) u_framer0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .step10        (step10),
    .pos10         (pos10),
    .step7         (step7),
    .pos7          (pos7),
    .bf_x          (bf_x),
    .hfn           (hfn),
    .bfn           (bfn),
    .opt7          (opt7),
    .run           (framer_run),
    .ctx_lane      (ctx_lane),
    .ctx_cont_pos  (ctx_cont_pos),
    .ctx_cont_len  (ctx_cont_len),
    .ctx_playing   (ctx_playing),
    .buf_samples   (buf_samples),
    .buf_sample0   (buf_sample0),
    .buf_sample1   (buf_sample1),
    .take_one      (take_one0),
    .take_two      (take_two0),
    .fifo_wr_en    (eg0_wr_en),
    .fifo_wr_data  (eg0_wr_data),
    .fifo_wr_ready (eg0_wr_ready)
  );

  iwf_framer #(.NUM_CONTEXTS(N), .LANE(1'b1)) u_framer1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .step10        (step10),
    .pos10         (pos10),
    .step7         (step7),
    .pos7          (pos7),
    .bf_x          (bf_x),
    .hfn           (hfn),
    .bfn           (bfn),
    .opt7          (opt7),
    .run           (framer_run),
    .ctx_lane      (ctx_lane),
    .ctx_cont_pos  (ctx_cont_pos),
    .ctx_cont_len  (ctx_cont_len),
    .ctx_playing   (ctx_playing),
    .buf_samples   (buf_samples),
    .buf_sample0   (buf_sample0),
    .buf_sample1   (buf_sample1),
    .take_one      (take_one1),
    .take_two      (take_two1),
    .fifo_wr_en    (eg1_wr_en),
    .fifo_wr_data  (eg1_wr_data),
    .fifo_wr_ready (eg1_wr_ready)
  );

  iwf_async_fifo #(.WIDTH(EGR_W), .DEPTH_LOG2(4), .RD_CLOCK_STOPS(1'b1)) u_egress0 (
    .wr_clk    (core_clk),
    .wr_arst_n (1'b1),
    .wr_rst_n  (core_rst_n),
    .wr_flush  (egress_flush),
    .wr_en     (eg0_wr_en),
    .wr_data   (eg0_wr_data),
    .wr_ready  (eg0_wr_ready),
    .wr_count  (eg0_wr_count),
    .rd_clk    (lane_clk0),
    .rd_arst_n (rst_lane0_n),
    .rd_rst_n  (lane0_rst_n),
    .rd_en     (eg0_pop),
    .rd_data   (eg0_data),
    .rd_valid  (eg0_valid),
    .rd_count  (eg0_count),
    .rd_peer_reset (),
    .scan_mode (scan_mode)
  );

  iwf_async_fifo #(.WIDTH(EGR_W), .DEPTH_LOG2(4), .RD_CLOCK_STOPS(1'b1)) u_egress1 (
    .wr_clk    (core_clk),
    .wr_arst_n (1'b1),
    .wr_rst_n  (core_rst_n),
    .wr_flush  (egress_flush),
    .wr_en     (eg1_wr_en),
    .wr_data   (eg1_wr_data),
    .wr_ready  (eg1_wr_ready),
    .wr_count  (eg1_wr_count),
    .rd_clk    (lane_clk1),
    .rd_arst_n (rst_lane1_n),
    .rd_rst_n  (lane1_rst_n),
    .rd_en     (eg1_pop),
    .rd_data   (eg1_data),
    .rd_valid  (eg1_valid),
    .rd_count  (eg1_count),
    .rd_peer_reset (),
    .scan_mode (scan_mode)
  );

  iwf_lane_tx u_lane_tx0 (
    .clk         (lane_clk0),
    .rst_n       (lane0_rst_n),
    .fifo_valid  (eg0_valid),
    .fifo_data   (eg0_data),
    .fifo_count  (eg0_count),
    .fifo_pop    (eg0_pop),
    .tx_data     (cpri0_tx_data),
    .tx_ctrl     (cpri0_tx_ctrl),
    .tx_bf_start (cpri0_tx_bf_start),
    .running     (lane_running[0]),
    .underrun    (lane_underrun[0])
  );

  iwf_lane_tx u_lane_tx1 (
    .clk         (lane_clk1),
    .rst_n       (lane1_rst_n),
    .fifo_valid  (eg1_valid),
    .fifo_data   (eg1_data),
    .fifo_count  (eg1_count),
    .fifo_pop    (eg1_pop),
    .tx_data     (cpri1_tx_data),
    .tx_ctrl     (cpri1_tx_ctrl),
    .tx_bf_start (cpri1_tx_bf_start),
    .running     (lane_running[1]),
    .underrun    (lane_underrun[1])
  );

  // servo
  logic [31:0] servo_delay;
  logic        servo_locked;
  logic        ev_servo_sample;
  logic        ev_servo_outlier;
  logic        ev_servo_reseed;

  iwf_servo u_servo (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .dm_valid        (dm_valid),
    .dm_port         (dm_port),
    .dm_kind         (dm_kind),
    .dm_data         (dm_data),
    .servo_enable    (servo_enable),
    .window          (servo_window),
    .kp_shift        (servo_kp_shift),
    .ki_shift        (servo_ki_shift),
    .est_shift       (servo_est_shift),
    .reseed_shift    (servo_reseed_shift),
    .pll_enable      (pll_enable),
    .pll_nominal     (pll_nominal),
    .pll_kp_shift    (pll_kp_shift),
    .pll_ki_shift    (pll_ki_shift),
    .lane_running    (lane_running_sync[0]),
    .fill_target     (pll_fill_target),
    .bf_start        (bf_start),
    .lane_fill       (eg0_wr_count),
    .trim            (trim),
    .trim_valid      (trim_valid),
    .pll_freq_word   (pll_freq_word),
    .pll_freq_update (pll_freq_update),
    .last_delay      (servo_delay),
    .locked          (servo_locked),
    .ev_sample       (ev_servo_sample),
    .ev_outlier      (ev_servo_outlier),
    .ev_reseed       (ev_servo_reseed)
  );

  // registers
  iwf_regs #(.NUM_CONTEXTS(N)) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .ctx_enable       (ctx_enable),
    .ctx_lane         (ctx_lane),
    .ctx_eaxc         (ctx_eaxc),
    .ctx_base         (ctx_base),
    .ctx_msg_len      (ctx_msg_len),
    .ctx_slots        (ctx_slots),
    .ctx_start_seq    (ctx_start_seq),
    .ctx_air_time     (ctx_air_time),
    .ctx_cont_pos     (ctx_cont_pos),
    .ctx_cont_len     (ctx_cont_len),
    .opt7_req         (opt7_req),
    .sync_arm         (sync_arm),
    .sync_bfn         (sync_bfn),
    .inc_nominal      (inc_nominal),
    .servo_enable     (servo_enable),
    .servo_window     (servo_window),
    .servo_kp_shift   (servo_kp_shift),
    .servo_ki_shift   (servo_ki_shift),
    .servo_est_shift  (servo_est_shift),
    .servo_reseed_shift (servo_reseed_shift),
    .pll_enable       (pll_enable),
    .pll_nominal      (pll_nominal),
    .pll_kp_shift     (pll_kp_shift),
    .pll_ki_shift     (pll_ki_shift),
    .opt7_active      (opt7),
    .switch_busy      (switch_busy),
    .lane_running     (lane_running_sync),
    .lane_underrun    (lane_underrun_sync),
    .servo_locked     (servo_locked),
    .sync_armed       (sync_armed),
    .time_ns          (time_ns),
    .bf_x             (bf_x),
    .hfn              (hfn),
    .bfn              (bfn),
    .trim             (trim),
    .servo_delay      (servo_delay),
    .pll_word         (pll_freq_word),
    .pll_fill_target  (pll_fill_target),
    .lane0_fill       (eg0_wr_count),
    .lane1_fill       (eg1_wr_count),
    .ref_seq          (ref_seq),
    .ref_slot         (ref_slot),
    .ctx_phase        (ctx_phase),
    .ev_rx_frame      (ev_rx_frame),
    .ev_rx_bad        (ev_rx_bad),
    .ev_rx_dropped    (ev_rx_dropped),
    .ev_rx_unknown    (ev_rx_unknown),
    .ev_rx_overflow   (ev_rx_overflow),
    .ev_servo_sample  (ev_servo_sample),
    .ev_servo_outlier (ev_servo_outlier),
    .ev_servo_reseed  (ev_servo_reseed),
    .ev_msg           (ev_msg),
    .ev_seqerr        (ev_seqerr),
    .ev_overrun_wr    (ev_overrun_wr),
    .ev_overrun_late  (ev_overrun_late),
    .ev_underrun      (ev_underrun)
  );

endmodule
