// Option switchover testbench

`timescale 1ns/1fs

module switch_sim_tb;
  import switch_model_pkg::*;

  localparam real CORE_NS   = 0.904224;
  localparam real CPRI10_NS = 2.712673;
  localparam real HALF10_NS = CPRI10_NS / 2.0;
  localparam real ETH_NS    = 2.56;
  localparam real CFG_NS    = 10.0;
  localparam real BF_NS     = 288.0 * CORE_NS;
  localparam real RESET_NS  = 150.0;

  // traffic: one context a lane, filling the option-7 IQ block
  localparam int  MSG_LEN   = 15;
  localparam int  SLOTS     = 4;
  localparam int  LENGTH    = 60;
  localparam int  AIR_FRAME = 7;
  localparam real LEAD      = 2.2;

  // ports
  logic        core_clk = 0;
  logic        rst_core_n = 0;
  logic        tu_frame_sync = 0;
  wire  [31:0] pll_freq_word;
  wire         pll_freq_update;
  logic        eth_rx_clk0 = 0;
  logic        eth_rx_clk1 = 0;
  logic        rst_eth_n [2];
  logic [63:0] eth_data [2];
  logic        eth_valid [2];
  logic        eth_sop [2];
  logic        eth_eop [2];
  logic [2:0]  eth_empty [2];
  logic        cpri_clk_10 = 0;
  logic        cpri_clk_7 = 0;
  logic        rst_lane_n [2];
  wire  [63:0] cpri0_tx_data;
  wire  [7:0]  cpri0_tx_ctrl;
  wire         cpri0_tx_bf_start;
  wire  [63:0] cpri1_tx_data;
  wire  [7:0]  cpri1_tx_ctrl;
  wire         cpri1_tx_bf_start;
  logic        cfg_clk = 0;
  logic        rst_cfg_n = 0;
  logic        csr_req = 0;
  logic        csr_we = 0;
  logic [11:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire         csr_err;
  wire  [31:0] scan_out;

  meldorf_iwf dut (
    .core_clk          (core_clk),
    .rst_core_n        (rst_core_n),
    .tu_frame_sync     (tu_frame_sync),
    .pll_freq_word     (pll_freq_word),
    .pll_freq_update   (pll_freq_update),
    .eth_rx_clk0       (eth_rx_clk0),
    .rst_eth0_n        (rst_eth_n[0]),
    .eth0_rx_data      (eth_data[0]),
    .eth0_rx_valid     (eth_valid[0]),
    .eth0_rx_sop       (eth_sop[0]),
    .eth0_rx_eop       (eth_eop[0]),
    .eth0_rx_empty     (eth_empty[0]),
    .eth0_rx_err       (1'b0),
    .eth_rx_clk1       (eth_rx_clk1),
    .rst_eth1_n        (rst_eth_n[1]),
    .eth1_rx_data      (eth_data[1]),
    .eth1_rx_valid     (eth_valid[1]),
    .eth1_rx_sop       (eth_sop[1]),
    .eth1_rx_eop       (eth_eop[1]),
    .eth1_rx_empty     (eth_empty[1]),
    .eth1_rx_err       (1'b0),
    .cpri_clk_10       (cpri_clk_10),
    .cpri_clk_7        (cpri_clk_7),
    .rst_lane0_n       (rst_lane_n[0]),
    .rst_lane1_n       (rst_lane_n[1]),
    .cpri0_tx_data     (cpri0_tx_data),
    .cpri0_tx_ctrl     (cpri0_tx_ctrl),
    .cpri0_tx_bf_start (cpri0_tx_bf_start),
    .cpri1_tx_data     (cpri1_tx_data),
    .cpri1_tx_ctrl     (cpri1_tx_ctrl),
    .cpri1_tx_bf_start (cpri1_tx_bf_start),
    .cfg_clk           (cfg_clk),
    .rst_cfg_n         (rst_cfg_n),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .csr_err           (csr_err),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (32'h0),
    .scan_out          (scan_out)
  );

  // run settings
  real   clk7_lag_ns = 0.0;
  real   clk10_high_ns = HALF10_NS;
  real   limit_ns = 12000.0;
  string points = "ML";
  string run_name = "switch";
  int    errors;
  int    shown;

  function automatic void fail(string text);
    errors++;
    if (shown < 40) $display("[%0.3f ns] FAIL %s", $realtime, text);
    shown++;
    $fflush();
  endfunction

  function automatic void say(string text);
    $display("[%0.3f ns] %s: %s", $realtime, run_name, text);
    $fflush();
  endfunction

  // clocks
  initial begin : core_clock
    real edge_at;
    edge_at = 0.13;
    forever begin
      #(edge_at - $realtime);
      core_clk = ~core_clk;
      edge_at += CORE_NS / 2.0;
    end
  end

  initial begin : eth0_clock
    real edge_at;
    edge_at = 0.37;
    forever begin
      #(edge_at - $realtime);
      eth_rx_clk0 = ~eth_rx_clk0;
      edge_at += ETH_NS / 2.0;
    end
  end

  initial begin : eth1_clock
    real edge_at;
    edge_at = 1.61;
    forever begin
      #(edge_at - $realtime);
      eth_rx_clk1 = ~eth_rx_clk1;
      edge_at += ETH_NS / 2.0;
    end
  end

  // One PLL makes both CPRI clocks at 3:1. The option-7 divider output may lag the option-10 output.
  initial begin : cpri10_clock
    real edge_at;
    #0;
    edge_at = 0.71;
    forever begin
      #(edge_at - $realtime);
      cpri_clk_10 = ~cpri_clk_10;
      edge_at += cpri_clk_10 ? clk10_high_ns : CPRI10_NS - clk10_high_ns;
    end
  end

  initial begin : cpri7_clock
    real edge_at;
    #0;
    edge_at = 0.71 + clk7_lag_ns;
    forever begin
      #(edge_at - $realtime);
      cpri_clk_7 = ~cpri_clk_7;
      edge_at += 1.5 * CPRI10_NS;
    end
  end

  // The next low phase of cfg_clk can be stretched, so that a request reaches the core at a planned time.
  real cfg_stretch;
  real cfg_rise_at;

  initial begin : cfg_clock
    real edge_at;
    edge_at = 3.3;
    forever begin
      #(edge_at - $realtime);
      cfg_clk = ~cfg_clk;
      if (cfg_clk) begin
        edge_at += CFG_NS / 2.0;
      end else begin
        edge_at += CFG_NS / 2.0 + cfg_stretch;
        cfg_stretch = 0.0;
        cfg_rise_at = edge_at;
      end
    end
  end

  // frame timer, from the frame sync on
  real    frame0_at = -1.0;
  longint core_cycles;

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  function automatic real bf_now();
    return ($realtime - frame0_at) / BF_NS;
  endfunction

  function automatic real word_time(longint frame, int word, bit opt7);
    return frame0_at + (real'(frame) * 288.0 + real'(word) * (opt7 ? 9.0 : 3.0)) * CORE_NS;
  endfunction

  function automatic real lane_period(bit opt7);
    return opt7 ? 3.0 * CPRI10_NS : CPRI10_NS;
  endfunction

  // register port
  task automatic csr(bit we, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                     input bit aimed = 0);
    int cycles;
    if (!aimed) @(negedge cfg_clk);
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < 100);
    rdata = csr_rdata;
    if (csr_ack !== 1'b1) fail($sformatf("no csr_ack for 0x%03h", addr));
    else if (csr_err !== 1'b0) fail($sformatf("csr_err for %s of 0x%03h", we ? "write" : "read", addr));
    @(negedge cfg_clk);
    csr_req = 0;
    cycles = 0;
    while (csr_ack !== 1'b0 && cycles < 100) begin
      @(posedge cfg_clk);
      cycles++;
    end
  endtask

  task automatic wr(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    csr(1, addr, data, unused);
  endtask

  task automatic rd(logic [11:0] addr, output logic [31:0] data);
    csr(0, addr, 0, data);
  endtask

  // Ethernet senders, one message a basic frame and lane
  int          session_uid [2] = '{1, 2};
  logic [15:0] eaxc [2] = '{16'h1000, 16'h1111};
  int          messages_sent [2];

  // Frames are built in a fixed array a port, because Icarus fails on a queue inside an automatic task.
  byte unsigned tx_bytes [2][512];
  int           tx_size [2];

  task automatic put_byte(int port, logic [7:0] value);
    tx_bytes[port][tx_size[port]] = value;
    tx_size[port]++;
  endtask

  task automatic send_message(int port, int seq);
    int words;
    logic [63:0] data;
    logic [31:0] sample;
    int size;
    tx_size[port] = 0;
    put_byte(port, 8'h02);
    put_byte(port, 8'h00);
    put_byte(port, 8'h5E);
    put_byte(port, 8'h10);
    put_byte(port, 8'h00);
    put_byte(port, 8'h01);
    put_byte(port, 8'h02);
    put_byte(port, 8'h00);
    put_byte(port, 8'h5E);
    put_byte(port, 8'h20);
    put_byte(port, 8'h00);
    put_byte(port, 8'h02);
    if (port == 1) begin
      put_byte(port, 8'h81);
      put_byte(port, 8'h00);
      put_byte(port, 8'h20);
      put_byte(port, 8'h07);
    end
    size = 4 + 16 * MSG_LEN;
    put_byte(port, 8'hAE);
    put_byte(port, 8'hFE);
    put_byte(port, 8'h10);
    put_byte(port, 8'h00);
    put_byte(port, 8'(size >> 8));
    put_byte(port, 8'(size));
    put_byte(port, eaxc[port][15:8]);
    put_byte(port, eaxc[port][7:0]);
    put_byte(port, 8'(seq >> 8));
    put_byte(port, 8'(seq));
    for (int i = 0; i < 4 * MSG_LEN; i++) begin
      sample = iq_sample(msg_seed(session_uid[port], seq, 0), i);
      for (int b = 3; b >= 0; b--) put_byte(port, sample[8*b +: 8]);
    end
    words = (tx_size[port] + 7) / 8;
    for (int w = 0; w < words; w++) begin
      if (port == 0) @(negedge eth_rx_clk0);
      else @(negedge eth_rx_clk1);
      data = 0;
      for (int b = 0; b < 8; b++)
        if (8 * w + b < tx_size[port]) data[63 - 8*b -: 8] = tx_bytes[port][8 * w + b];
      eth_data[port] = data;
      eth_valid[port] = 1;
      eth_sop[port] = (w == 0);
      eth_eop[port] = (w == words - 1);
      eth_empty[port] = (w == words - 1) ? 3'(8 * words - tx_size[port]) : 3'd0;
    end
    if (port == 0) @(negedge eth_rx_clk0);
    else @(negedge eth_rx_clk1);
    eth_valid[port] = 0;
    eth_sop[port] = 0;
    eth_eop[port] = 0;
    eth_empty[port] = 0;
    eth_data[port] = 0;
    messages_sent[port]++;
  endtask

  // Message n carries the samples of basic frame AIR_FRAME + n and leaves LEAD frames ahead of it.
  bit traffic_on;

  task automatic eth_sender(int port);
    int seq = 0;
    while (traffic_on) begin
      while (bf_now() < real'(AIR_FRAME + seq) - LEAD) #(BF_NS / 16.0);
      if (!traffic_on) break;
      send_message(port, seq);
      seq++;
    end
  endtask

  // expected IQ sample at position p of basic frame f, from the messages sent
  function automatic logic [31:0] expected_sample(int lane, longint f, int p);
    if (f < AIR_FRAME || p >= LENGTH) return 32'h0;
    return iq_sample(msg_seed(session_uid[lane], int'(f - AIR_FRAME), 0), p);
  endfunction

  // option switch requests, seen where the core takes CONTROL.OPTION
  localparam int MAX_SWITCHES = 16;
  int     switch_count;
  bit     sw_opt7 [MAX_SWITCHES];
  string  sw_point [MAX_SWITCHES];
  real    sw_take_at [MAX_SWITCHES];
  longint sw_take_frame [MAX_SWITCHES];
  longint sw_last_frame [MAX_SWITCHES];
  int     sw_take_word [MAX_SWITCHES];
  real    sw_take_offset [MAX_SWITCHES];
  longint sw_restart [MAX_SWITCHES];
  longint sw_restart_alt [MAX_SWITCHES];
  longint sw_seen [MAX_SWITCHES][2];
  real    sw_latency [MAX_SWITCHES][2];
  int     sw_cut [MAX_SWITCHES][2];
  int     pending [2];
  bit      take_seen;
  real     take_at;

  int      requested = -1;

  // The lane monitors must know of a switch from the moment the core takes it.
  function automatic void take_switch(int k);
    int n = lane_words(!sw_opt7[k]);
    real offset;
    take_seen = 1;
    take_at = $realtime;
    sw_take_at[k] = take_at;
    sw_take_frame[k] = longint'($floor((take_at - frame0_at) / BF_NS));
    sw_last_frame[k] = sw_take_frame[k];
    offset = take_at - (frame0_at + real'(sw_take_frame[k]) * BF_NS);
    sw_take_offset[k] = offset;
    sw_take_word[k] = int'($floor(offset / BF_NS * real'(n)));
    sw_restart[k] = sw_take_frame[k] + 2;
    sw_restart_alt[k] = sw_restart[k];
    // Within two core cycles of a frame boundary the frame that the core counts as current is open.
    if (BF_NS - offset < 2.0 * CORE_NS) sw_restart_alt[k] = sw_restart[k] + 1;
    if (offset < 2.0 * CORE_NS) sw_restart_alt[k] = sw_restart[k] - 1;
    sw_seen[k][0] = -1;
    sw_seen[k][1] = -1;
    sw_cut[k][0] = -1;
    sw_cut[k][1] = -1;
    pending[0] = k;
    pending[1] = k;
  endfunction

  always @(dut.\u_regs.opt7_req_reg .QN) begin
    if (requested >= 0) begin
      take_switch(requested);
      requested = -1;
    end else if (frame0_at >= 0.0 && $realtime > frame0_at) begin
      fail("CONTROL.OPTION moved in the core without a write");
    end
  end

  // lane monitors
  bit     mon_on;
  bit     lane_opt7 [2];
  bit     synced [2];
  longint mon_frame [2];
  int     mon_word [2];
  real    run_latency [2];
  real    ref_latency [2][2];
  bit     ref_known [2][2];
  bit     tail [2];
  longint frames_seen [2];
  longint words_checked [2];
  longint samples_checked [2];
  longint samples_from_messages [2];
  longint tail_words [2];
  real    worst_drift [2];

  function automatic void lane_sample(int lane, logic [63:0] data, logic [7:0] ctrl, logic bf_start);
    real now = $realtime;
    int n;
    longint f;
    real latency;
    logic [31:0] expected;
    if (!mon_on) return;
    if ($isunknown(data) || $isunknown(ctrl) || $isunknown(bf_start)) begin
      fail($sformatf("lane %0d output unknown in frame %0d word %0d: %016h ctrl %02h bf_start %b", lane, mon_frame[lane],
                     mon_word[lane], data, ctrl, bf_start));
      return;
    end

    // first word of a basic frame
    if (bf_start) begin
      f = frame_unwrap(frame_index(int'(data[39:28]), int'(data[47:40]), int'(data[55:48])), longint'(bf_now()));
      if (data[63:56] !== 8'hBC || data[27:0] !== 28'h0 || ctrl !== 8'h80)
        fail($sformatf("lane %0d word 0 is %016h ctrl %02h", lane, data, ctrl));
      // A take within two core cycles of the end of frame F may reach the framers in frame F + 1,
      // which they then send in full in the old option, straight after frame F: that frame is the
      // last before the switch, and the restart must then be F + 3 on both lanes.
      if (pending[lane] >= 0 && f == sw_take_frame[pending[lane]] + 1 &&
          sw_restart_alt[pending[lane]] == sw_take_frame[pending[lane]] + 3 &&
          synced[lane] && mon_frame[lane] == f - 1 && mon_word[lane] == lane_words(lane_opt7[lane])) begin
        int k = pending[lane];
        $display("[%0.3f ns] %s: lane %0d sends frame %0d in the old option, the last before switch %0d",
                 $realtime, run_name, lane, f, k + 1);
        sw_last_frame[k] = f;
        sw_restart[k] = f + 2;
        sw_restart_alt[k] = f + 2;
      end else if (pending[lane] >= 0 && sw_last_frame[pending[lane]] < f) begin
        int k = pending[lane];
        bit opt7 = sw_opt7[k];
        if (f != sw_restart[k] && f != sw_restart_alt[k])
          fail($sformatf("lane %0d restarts at frame %0d after the switch taken in frame %0d, expected frame %0d",
                         lane, f, sw_take_frame[k], sw_restart[k]));
        lane_opt7[lane] = opt7;
        latency = (now - word_time(f, 0, opt7)) / lane_period(opt7);
        sw_seen[k][lane] = f;
        sw_latency[k][lane] = latency;
        if (!ref_known[lane][opt7]) begin
          ref_known[lane][opt7] = 1;
          ref_latency[lane][opt7] = latency;
        end else if (latency - ref_latency[lane][opt7] >= 1.0 || ref_latency[lane][opt7] - latency >= 1.0) begin
          fail($sformatf("lane %0d restarts at frame %0d %0.2f words from the timer, %0.2f before at option %0d",
                         lane, f, latency, ref_latency[lane][opt7], opt7 ? 7 : 10));
        end
        pending[lane] = -1;
        tail[lane] = 0;
        synced[lane] = 0;
      end
      n = lane_words(lane_opt7[lane]);
      latency = (now - word_time(f, 0, lane_opt7[lane])) / lane_period(lane_opt7[lane]);
      if (synced[lane]) begin
        if (mon_word[lane] != n) fail($sformatf("lane %0d frame %0d has %0d words", lane, mon_frame[lane], mon_word[lane]));
        if (f != mon_frame[lane] + 1) fail($sformatf("lane %0d frame %0d follows frame %0d", lane, f, mon_frame[lane]));
      end else begin
        run_latency[lane] = latency;
        if (!ref_known[lane][lane_opt7[lane]]) begin
          ref_known[lane][lane_opt7[lane]] = 1;
          ref_latency[lane][lane_opt7[lane]] = latency;
        end
        if (latency < 2.0 || latency > 15.0)
          fail($sformatf("lane %0d frame %0d leaves %0.2f lane words after its timer start", lane, f, latency));
      end
      synced[lane] = 1;
      mon_frame[lane] = f;
      mon_word[lane] = 0;
      frames_seen[lane]++;
    end

    // idle words between frames
    if (!synced[lane] || (!bf_start && mon_word[lane] >= lane_words(lane_opt7[lane]))) begin
      if (data !== 64'h0 || ctrl !== 8'h0)
        fail($sformatf("lane %0d sends %016h ctrl %02h outside a frame", lane, data, ctrl));
      if (synced[lane] && pending[lane] < 0)
        fail($sformatf("lane %0d stopped after frame %0d without a switch", lane, mon_frame[lane]));
      synced[lane] = 0;
      return;
    end

    // Words of the last frame that leave after the framers stop may do so on the new clock, or be
    // cleared, so only their order and content count.
    if (pending[lane] >= 0 && sw_last_frame[pending[lane]] == mon_frame[lane] &&
        now > frame0_at + real'(mon_frame[lane] + 1) * BF_NS) begin
      if (!tail[lane]) sw_cut[pending[lane]][lane] = lane_words(lane_opt7[lane]) - 1;
      tail[lane] = 1;
      tail_words[lane]++;
      if (data === 64'h0 && ctrl === 8'h0 && !bf_start && mon_word[lane] >= lane_first_iq(lane_opt7[lane]) &&
          expected_sample(lane, mon_frame[lane], 2 * (mon_word[lane] - lane_first_iq(lane_opt7[lane]))) != 0) begin
        sw_cut[pending[lane]][lane] = mon_word[lane] - 1;
        synced[lane] = 0;
        return;
      end
    end
    if (!tail[lane]) begin
      latency = (now - word_time(mon_frame[lane], mon_word[lane], lane_opt7[lane])) / lane_period(lane_opt7[lane]);
      if (latency - run_latency[lane] > worst_drift[lane]) worst_drift[lane] = latency - run_latency[lane];
      if (run_latency[lane] - latency > worst_drift[lane]) worst_drift[lane] = run_latency[lane] - latency;
      if (latency - run_latency[lane] > 0.25 || run_latency[lane] - latency > 0.25)
        fail($sformatf("lane %0d frame %0d word %0d leaves %0.2f lane words after the timer, the frame started at %0.2f",
                       lane, mon_frame[lane], mon_word[lane], latency, run_latency[lane]));
    end

    // content against the reference
    if (mon_word[lane] > 0) begin
      if (ctrl !== 8'h0) fail($sformatf("lane %0d frame %0d word %0d has ctrl %02h", lane, mon_frame[lane], mon_word[lane], ctrl));
      if (mon_word[lane] < lane_first_iq(lane_opt7[lane])) begin
        if (data !== 64'h0) fail($sformatf("lane %0d control word %0d of frame %0d is %016h", lane, mon_word[lane], mon_frame[lane], data));
      end else begin
        for (int i = 0; i < 2; i++) begin
          int p = 2 * (mon_word[lane] - lane_first_iq(lane_opt7[lane])) + i;
          expected = expected_sample(lane, mon_frame[lane], p);
          samples_checked[lane]++;
          if (expected != 0) samples_from_messages[lane]++;
          if ((i == 0 ? data[63:32] : data[31:0]) !== expected)
            fail($sformatf("lane %0d frame %0d sample %0d is %08h, expected %08h", lane, mon_frame[lane], p,
                           i == 0 ? data[63:32] : data[31:0], expected));
        end
      end
    end
    words_checked[lane]++;
    mon_word[lane]++;
  endfunction

  // Sample each word at the falling edge of its lane clock at the mux output.
  always @(negedge dut.\u_lane_mux0.u_test_mux .Y) lane_sample(0, cpri0_tx_data, cpri0_tx_ctrl, cpri0_tx_bf_start);
  always @(negedge dut.\u_lane_mux1.u_test_mux .Y) lane_sample(1, cpri1_tx_data, cpri1_tx_ctrl, cpri1_tx_bf_start);

  // pulse widths at the mux outputs and the lane clock pins
  localparam real DUTY_LIMIT_NS = 0.050;

  // Half the option-10 period is not a whole number of 1 fs time steps, and a 50% source gives phases
  // of 1.356336 and 1.356337 ns. A phase therefore counts as short only when it is more than one step
  // under the limit.
  localparam real PULSE_MIN_NS = HALF10_NS;
  localparam real STEP_NS = 1.0e-6;

  int     probe_lane [1024];
  string  probe_name [1024];
  real    probe_edge [1024];
  int     probe_level [1024];
  longint probe_edges [1024];
  real    probe_short [1024];
  real    probe_steady [1024];
  real    probe_allow [1024];
  int     pulse_state;
  real    shortest = 1.0e9;
  int     shortest_probe = -1;
  bit     shortest_high;
  real    shortest_at;
  int     pulse_fails;
  int     strict_misses;
  real    worst_allow;
  int     worst_allow_probe = -1;

  // The rise and fall delays of a clock path differ, so a 50% source reaches a pin with one phase a
  // little under half a period. Each pin's shortest phase in steady option-10 running before the
  // first switch is taken as its own duty-cycle distortion, and no phase during the switches may be
  // shorter than that. Phases under the plain limit, half the option-10 period, are counted as well.
  function automatic void pulse_edge(int probe, logic level);
    real now = $realtime;
    real width;
    if (pulse_state == 0) begin
      probe_edge[probe] = now;
      probe_level[probe] = level;
      return;
    end
    if (level !== 1'b0 && level !== 1'b1) begin
      fail($sformatf("lane %0d clock %s is %b", probe_lane[probe], probe_name[probe], level));
      return;
    end
    if (int'(level) == probe_level[probe]) return;
    probe_edges[probe]++;
    width = now - probe_edge[probe];
    if (probe_edges[probe] > 1) begin
      if (pulse_state == 1) begin
        if (width < probe_steady[probe] || probe_steady[probe] == 0.0) probe_steady[probe] = width;
      end
      if (width < probe_short[probe] || probe_short[probe] == 0.0) probe_short[probe] = width;
      if (width < shortest) begin
        shortest = width;
        shortest_probe = probe;
        shortest_high = !level;
        shortest_at = now;
      end
      if (width < PULSE_MIN_NS - STEP_NS) strict_misses++;

      if (pulse_state == 2 && width < PULSE_MIN_NS - probe_allow[probe] - 0.001) begin
        pulse_fails++;
        fail($sformatf("lane %0d pulse: %s %s phase of %0.4f ns ends at %0.3f ns, %0.4f ns in steady running",
                       probe_lane[probe], probe_name[probe], level ? "low" : "high", width, now, probe_steady[probe]));
      end
    end
    probe_edge[probe] = now;
    probe_level[probe] = level;
  endfunction

  `include "probes.svh"

  // close the steady measurement
  task automatic steady_done();
    for (int p = 0; p < PROBES; p++) begin
      probe_allow[p] = HALF10_NS - probe_steady[p];
      if (probe_allow[p] < 0.0) probe_allow[p] = 0.0;
      if (probe_allow[p] > worst_allow) begin
        worst_allow = probe_allow[p];
        worst_allow_probe = p;
      end
      if (probe_steady[p] == 0.0) fail($sformatf("lane %0d clock %s did not run before the first switch", probe_lane[p], probe_name[p]));
      else if (probe_allow[p] > DUTY_LIMIT_NS)
        fail($sformatf("lane %0d clock %s has a phase of %0.4f ns in steady option-10 running", probe_lane[p], probe_name[p], probe_steady[p]));
    end
    if (worst_allow_probe >= 0)
      say($sformatf("steady option 10, largest duty-cycle distortion %0.1f ps at %s (shortest phase %0.4f ns)",
                worst_allow * 1000.0, probe_name[worst_allow_probe], probe_steady[worst_allow_probe]));
    pulse_state = 2;
  endtask


  // A switch is requested so that the core takes it at the planned point of a basic frame.
  real take_latency = 15.0;

  function automatic real point_fraction(string point, bit opt7);
    int n = lane_words(opt7);
    if (point == "S") return 0.03;
    if (point == "M") return 0.5;
    return (real'(n) - 0.5) / real'(n);
  endfunction

  function automatic string point_name(string point);
    if (point == "S") return "the start";
    if (point == "M") return "the middle";
    return "the last word";
  endfunction

  task automatic request_switch(string point);
    longint frame;
    real target;
    logic [31:0] unused;
    bit from7 = lane_opt7[0];
    int n = lane_words(from7);
    int k = switch_count;
    sw_opt7[k] = !from7;
    sw_point[k] = point;
    frame = longint'($floor(bf_now())) + 1;
    target = frame0_at + (real'(frame) + point_fraction(point, from7)) * BF_NS - take_latency;

    // stretch the cfg_clk low phase before the one in which the request is raised
    do @(negedge cfg_clk); while (target >= cfg_rise_at + 2.0 * CFG_NS);
    if (target < cfg_rise_at + CFG_NS) fail($sformatf("switch %0d requested too late to aim", k + 1));
    cfg_stretch = target - cfg_rise_at - CFG_NS;
    @(negedge cfg_clk);
    take_seen = 0;
    requested = k;
    say($sformatf("switch %0d to option %0d requested for %s of frame %0d",
             k + 1, sw_opt7[k] ? 7 : 10, point_name(point), frame));
    csr(1, 12'h004, {31'h0, sw_opt7[k]}, unused, 1);
    while (!take_seen && $realtime < target + 500.0) #(1.0);
    if (!take_seen) begin
      fail("the core did not take the option write");
      requested = -1;
      return;
    end
    take_latency = take_at - target;

    // Icarus compares strings wrongly in a case statement, so the points are told apart by if.
    if (point == "S") begin
      if (sw_take_word[k] >= n / 8) fail($sformatf("switch %0d taken at word %0d, not near the start", k + 1, sw_take_word[k]));
    end else if (point == "M") begin
      if (sw_take_word[k] < 3 * n / 8 || sw_take_word[k] >= 5 * n / 8) fail($sformatf("switch %0d taken at word %0d, not in the middle", k + 1, sw_take_word[k]));
    end else if (sw_take_word[k] != n - 1) begin
      fail($sformatf("switch %0d taken at word %0d, not on the last word", k + 1, sw_take_word[k]));
    end
    say($sformatf("switch %0d taken at %0.3f ns in frame %0d at word %0d of %0d (%0.3f ns into the frame), restart expected at frame %0d",
              k + 1, take_at, sw_take_frame[k], sw_take_word[k], n, sw_take_offset[k], sw_restart[k]));
    switch_count++;
  endtask

  task automatic wait_restart();
    real limit = $realtime + 4.0 * BF_NS;
    while ((pending[0] >= 0 || pending[1] >= 0) && $realtime < limit) #(BF_NS / 16.0);
    if (pending[0] >= 0 || pending[1] >= 0) fail($sformatf("lanes did not restart after switch %0d", switch_count));
    pending[0] = -1;
    pending[1] = -1;
  endtask

  // watchdog
  initial begin : watchdog
    #1;
    #(limit_ns - 1.0);
    fail($sformatf("run not finished after %0.0f ns", limit_ns));
    $display("FAIL switch_sim_tb %s: watchdog", run_name);
    $finish;
  end

  // run
  initial begin : run
    logic [31:0] v;
    longint air;
    if ($value$plusargs("clk7_lag_ps=%f", clk7_lag_ns)) clk7_lag_ns = clk7_lag_ns / 1000.0;
    if ($value$plusargs("clk10_high_ps=%f", clk10_high_ns)) clk10_high_ns = clk10_high_ns / 1000.0;
    void'($value$plusargs("points=%s", points));
    void'($value$plusargs("name=%s", run_name));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    pending = '{-1, -1};
    for (int p = 0; p < 2; p++) begin
      rst_eth_n[p] = 0;
      rst_lane_n[p] = 0;
      eth_valid[p] = 0;
      eth_sop[p] = 0;
      eth_eop[p] = 0;
      eth_empty[p] = 0;
      eth_data[p] = 0;
    end
    $display("%s: cpri_clk_7 lags cpri_clk_10 by %0.3f ns, cpri_clk_10 high for %0.7f of %0.6f ns, switches at %s, pulse limit %0.7f ns less 1 fs",
             run_name, clk7_lag_ns, clk10_high_ns, CPRI10_NS, points, PULSE_MIN_NS);

    // reject a loosened limit and a source without two phases
    if ($test$plusargs("pulse_min_ps")) begin
      $display("FAIL switch_sim_tb %s: +pulse_min_ps is not accepted, the limit is half the option-10 period", run_name);
      $finish;
    end
    if (clk10_high_ns < STEP_NS || CPRI10_NS - clk10_high_ns < STEP_NS) begin
      $display("FAIL switch_sim_tb %s: cpri_clk_10 high phase %0.6f ns is outside its %0.6f ns period", run_name,
               clk10_high_ns, CPRI10_NS);
      $finish;
    end

    // resets
    #(RESET_NS);
    rst_core_n = 1;
    #(3.1);
    rst_eth_n[0] = 1;
    rst_eth_n[1] = 1;
    #(2.3);
    rst_lane_n[0] = 1;
    rst_lane_n[1] = 1;
    #(1.7);
    rst_cfg_n = 1;
    repeat (8) @(posedge cfg_clk);
    rd(12'h000, v);
    if (v[31:8] !== 24'h4957_02) fail($sformatf("ID reads %08h", v));

    // frame sync: frame 0 starts two core cycles after the sync is taken
    wr(12'h004, 32'h0001_0000);
    @(negedge core_clk);
    tu_frame_sync = 1;
    @(posedge core_clk);
    frame0_at = $realtime + 2.0 * CORE_NS;
    @(negedge core_clk);
    tu_frame_sync = 0;
    pulse_state = 1;
    say($sformatf("frame sync, frame 0 at %0.3f ns", frame0_at));

    // contexts, one a lane, with the same air time
    air = AIR_FRAME;
    for (int c = 0; c < 2; c++) begin
      wr(ctx_reg(c, C_REGION), {2'b0, 6'(SLOTS), 1'b0, 7'(MSG_LEN), 5'b0, 11'(512 * c)});
      wr(ctx_reg(c, C_AIR_TIME), {4'h0, frame_fields(air)});
      wr(ctx_reg(c, C_CONTAINER), {8'h0, 8'(LENGTH), 8'h0, 8'h0});
      wr(ctx_reg(c, C_CONTROL), {eaxc[c], 14'h0, 1'(c), 1'b1});
    end
    if (bf_now() > real'(air) - LEAD - 0.3) fail($sformatf("set-up ran into the first messages, frame %0.2f", bf_now()));
    traffic_on = 1;
    fork
      eth_sender(0);
      eth_sender(1);
    join_none
    say($sformatf("contexts enabled at frame %0.2f, air time frame %0d", bf_now(), air));

    // lanes checked from the first whole frame after the sync
    while (bf_now() < 1.2) #(BF_NS / 16.0);
    mon_on = 1;
    while (bf_now() < real'(air) + 1.0) #(BF_NS / 16.0);
    if (frames_seen[0] < 3 || frames_seen[1] < 3) fail("lanes not running before the first switch");

    steady_done();

    // switches
    for (int i = 0; i < points.len(); i++) begin
      request_switch(points.substr(i, i));
      wait_restart();
      while (bf_now() < real'(sw_restart[switch_count - 1]) + 1.2) #(BF_NS / 16.0);
    end
    traffic_on = 0;

    // summary
    $display("%s: switch alignment", run_name);
    for (int i = 0; i < switch_count; i++)
      $display("ALIGN %s switch %0d to option %0d at %s: taken in frame %0d word %0d (%0.3f ns in), restart expected at frame %0d; lane 0 restarts at %0d, %0.2f words after the timer, last frame sent to word %0d; lane 1 at %0d, %0.2f words, sent to word %0d",
               run_name, i + 1, sw_opt7[i] ? 7 : 10, sw_point[i], sw_take_frame[i], sw_take_word[i],
               sw_take_offset[i], sw_restart[i], sw_seen[i][0], sw_latency[i][0], sw_cut[i][0],
               sw_seen[i][1], sw_latency[i][1], sw_cut[i][1]);
    for (int l = 0; l < 2; l++) begin
      $display("%s: lane %0d: %0d frames, %0d words checked, %0d of %0d samples from messages, %0d tail words, latency %0.2f words at option 10 and %0.2f at option 7, drift %0.3f words",
               run_name, l, frames_seen[l], words_checked[l], samples_from_messages[l], samples_checked[l], tail_words[l],
               ref_latency[l][0], ref_latency[l][1], worst_drift[l]);
      if (samples_from_messages[l] < 360) fail($sformatf("lane %0d carried only %0d message samples", l, samples_from_messages[l]));
    end
    for (int p = 0; p < PROBES; p++) begin
      if (probe_edges[p] < 200) fail($sformatf("%s saw only %0d edges", probe_name[p], probe_edges[p]));
    end
    $display("%s: messages sent %0d and %0d", run_name, messages_sent[0], messages_sent[1]);
    for (int l = 0; l < 2; l++) begin
      real   lane_short;
      string where;
      lane_short = 1.0e9;
      where = "-";
      for (int p = 0; p < PROBES; p++)
        if (probe_lane[p] == l && probe_short[p] < lane_short) begin
          lane_short = probe_short[p];
          where = probe_name[p];
        end
      $display("%s: lane %0d shortest phase %0.4f ns at %s, mux output %0.4f ns", run_name, l, lane_short,
               where, probe_short[l == 0 ? 0 : PROBES / 2]);
    end
    if (shortest_probe >= 0)
      $display("SHORTEST %s pulse %0.4f ns, %s phase at %s ending at %0.3f ns", run_name, shortest,
               shortest_high ? "high" : "low", probe_name[shortest_probe], shortest_at);
    $display("STRICT %s: %0d phases under %0.7f ns less 1 fs, shortest %0.6f ns, largest steady duty-cycle distortion %0.1f ps",
             run_name, strict_misses, PULSE_MIN_NS, shortest, worst_allow * 1000.0);
    if (switch_count != points.len()) fail("not every switch was made");
    if (errors == 0)
      $display("PASS switch_sim_tb %s: %0d switches, %0d probes, shortest pulse %0.4f ns", run_name, switch_count, PROBES, shortest);
    else
      $display("FAIL switch_sim_tb %s: %0d errors, %0d pulses short", run_name, errors, pulse_fails);
    $finish;
  end

endmodule
