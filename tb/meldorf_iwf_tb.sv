// Meldorf-IWF top-level testbench

`timescale 1ns/1ps

module meldorf_iwf_tb;
  import iwf_model_pkg::*;

  localparam real BF_NS      = 3125.0 / 12.0;
  localparam real CPRI10_NS  = 2.712673;
  localparam real ETH_NS     = 2.56;
  localparam real CFG_NS     = 10.0;
  localparam real RESET_NS   = 100.0;
  localparam real INC_NS     = 1.0e9 / 1105920000.0;

  // ports
  logic        core_clk = 0;
  logic        rst_core_n = 1;
  logic        tu_frame_sync = 0;
  logic [31:0] pll_freq_word;
  logic        pll_freq_update;
  logic        eth_rx_clk0 = 0;
  logic        eth_rx_clk1 = 0;
  logic        rst_eth_n [2] = '{1, 1};
  logic [63:0] eth_data [2] = '{0, 0};
  logic        eth_valid [2] = '{0, 0};
  logic        eth_sop [2] = '{0, 0};
  logic        eth_eop [2] = '{0, 0};
  logic [2:0]  eth_empty [2] = '{0, 0};
  logic        eth_err [2] = '{0, 0};
  logic        cpri_clk_10 = 0;
  logic        cpri_clk_7 = 0;
  logic        rst_lane_n [2] = '{1, 1};
  logic [63:0] cpri_data [2];
  logic [7:0]  cpri_ctrl [2];
  logic        cpri_bf_start [2];
  logic        cfg_clk = 0;
  logic        rst_cfg_n = 1;
  logic        csr_req = 0;
  logic        csr_we = 0;
  logic [11:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_err;
  logic [31:0] scan_out;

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
    .eth0_rx_err       (eth_err[0]),
    .eth_rx_clk1       (eth_rx_clk1),
    .rst_eth1_n        (rst_eth_n[1]),
    .eth1_rx_data      (eth_data[1]),
    .eth1_rx_valid     (eth_valid[1]),
    .eth1_rx_sop       (eth_sop[1]),
    .eth1_rx_eop       (eth_eop[1]),
    .eth1_rx_empty     (eth_empty[1]),
    .eth1_rx_err       (eth_err[1]),
    .cpri_clk_10       (cpri_clk_10),
    .cpri_clk_7        (cpri_clk_7),
    .rst_lane0_n       (rst_lane_n[0]),
    .rst_lane1_n       (rst_lane_n[1]),
    .cpri0_tx_data     (cpri_data[0]),
    .cpri0_tx_ctrl     (cpri_ctrl[0]),
    .cpri0_tx_bf_start (cpri_bf_start[0]),
    .cpri1_tx_data     (cpri_data[1]),
    .cpri1_tx_ctrl     (cpri_ctrl[1]),
    .cpri1_tx_bf_start (cpri_bf_start[1]),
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

  // run state
  string   test_name = "workload_opt10";
  real     core_period = 0.904224;
  real     core_ppm;
  real     pll_offset_ppm;
  bit      pll_follow;
  int      errors;
  int      contexts = 16;
  iwf_model model;

  function automatic void say(string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  int sample_fails;

  function automatic void fail(string text);
    errors++;
    if (errors - sample_fails <= 60) $display("[%0t] BENCH FAIL %s: %s", $time, test_name, text);
  endfunction

  function automatic void fail_sample(string text);
    sample_fails++;
    errors++;
    if (sample_fails <= 12) $display("[%0t] BENCH FAIL %s: %s", $time, test_name, text);
  endfunction

  function automatic void check(bit ok, string text);
    if (!ok) fail(text);
  endfunction

  function automatic void check_count(string what, longint got, longint expected);
    if (got != expected) fail($sformatf("%s is %0d, model %0d", what, got, expected));
  endfunction

  // clocks
  longint eth_cycles [2];

  initial begin : core_clock
    real edge_at = 0.13;
    forever begin
      #(edge_at - $realtime);
      core_clk = ~core_clk;
      edge_at += core_period / (1.0 + core_ppm * 1.0e-6) / 2.0;
    end
  end

  initial begin : eth0_clock
    real edge_at = 0.37;
    forever begin
      #(edge_at - $realtime);
      eth_rx_clk0 = ~eth_rx_clk0;
      if (eth_rx_clk0) eth_cycles[0]++;
      edge_at += ETH_NS / 2.0;
    end
  end

  initial begin : eth1_clock
    real edge_at = 1.61;
    forever begin
      #(edge_at - $realtime);
      eth_rx_clk1 = ~eth_rx_clk1;
      if (eth_rx_clk1) eth_cycles[1]++;
      edge_at += ETH_NS / 2.0;
    end
  end

  initial begin : cfg_clock
    real edge_at = 3.3;
    forever begin
      #(edge_at - $realtime);
      cfg_clk = ~cfg_clk;
      edge_at += CFG_NS / 2.0;
    end
  end

  // PLL model, 1 ppm per 2^12 of pll_freq_word above 0x80000000, held to 2000 ppm
  function automatic real pll_ppm();
    real ppm;
    ppm = pll_offset_ppm;
    if (pll_follow && !$isunknown(pll_freq_word))
      ppm += real'($signed(pll_freq_word - 32'h8000_0000)) / 4096.0;
    if (ppm > 2000.0) ppm = 2000.0;
    if (ppm < -2000.0) ppm = -2000.0;
    return ppm;
  endfunction

  initial begin : cpri_clocks
    real edge_at = 0.71;
    int  toggle = 0;
    forever begin
      #(edge_at - $realtime);
      cpri_clk_10 = ~cpri_clk_10;
      if (toggle % 3 == 0) cpri_clk_7 = ~cpri_clk_7;
      toggle++;
      edge_at += CPRI10_NS / (1.0 + pll_ppm() * 1.0e-6) / 2.0;
    end
  end

  // core cycles as the bench's timebase
  longint core_cycles;
  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // frame time estimate, anchored on lane word 0
  real    anchor_frame;
  longint anchor_cycle;
  longint timer_zero_cycle;

  function automatic real bf_now();
    return anchor_frame + real'(core_cycles - anchor_cycle) / real'(CORE_PER_BF);
  endfunction

  function automatic longint time_ns_now();
    return longint'(real'(core_cycles - timer_zero_cycle) * INC_NS);
  endfunction

  task automatic wait_bf(real t);
    real left;
    forever begin
      left = t - bf_now();
      if (left <= 0.0) break;
      #(left * BF_NS * 0.8 + 1.0);
    end
  endtask

  // frequency word update pulse
  logic [31:0] pll_word_last;
  longint      pll_updates;
  longint      pll_changes;
  bit          pll_changed;
  always @(posedge core_clk) begin
    if (rst_core_n && !$isunknown(pll_freq_word)) begin
      if (pll_freq_update !== pll_changed) fail($sformatf("pll_freq_update is %b, word change one cycle before %b", pll_freq_update, pll_changed));
      pll_changed = (pll_freq_word !== pll_word_last);
      if (pll_changed) pll_changes++;
      if (pll_freq_update === 1'b1) pll_updates++;
    end else begin
      pll_changed = 0;
    end
    pll_word_last = pll_freq_word;
  end

  // cycle counts for the windows after a reset
  longint cfg_cycles;
  longint core_ready_cycle;
  longint eth_ready_cycle [2];
  int     core_asserts;

  always @(posedge cfg_clk) cfg_cycles <= cfg_cycles + 1;

  // register port
  bit     csr_busy;
  int     csr_timeouts;
  longint csr_req_cycle;

  // A request first sampled in the six cfg_clk cycles after the core reset may be refused, so
  // ordinary transfers wait for the seventh.
  task automatic csr_raw(bit we, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                         output bit err, output bit lost, input bit now = 0, input bit core_ready = 0);
    int wait_cycles;
    while (csr_busy) @(negedge cfg_clk);
    csr_busy = 1;
    lost = 0;
    rdata = 0;
    err = 0;
    if (!now) begin
      @(negedge cfg_clk);
      while (!rst_cfg_n || (core_ready && cfg_cycles + 1 < core_ready_cycle)) @(negedge cfg_clk);
    end
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;
    csr_req_cycle = cfg_cycles + 1;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (!rst_cfg_n) lost = 1;
    end while (csr_ack !== 1'b1 && !lost && wait_cycles < 300);
    if (!lost && csr_ack !== 1'b1) begin
      csr_timeouts++;
      fail($sformatf("no csr_ack for %s 0x%03h", we ? "write" : "read", addr));
      lost = 1;
    end
    if (!lost) begin
      rdata = csr_rdata;
      err = csr_err;
    end
    @(negedge cfg_clk);
    csr_req = 0;
    if (!lost) begin
      if (csr_rdata !== rdata || csr_err !== err) fail("csr_rdata or csr_err moved while csr_ack was high");
      wait_cycles = 0;
      do begin
        @(posedge cfg_clk);
        wait_cycles++;
      end while (csr_ack !== 1'b0 && wait_cycles < 300 && rst_cfg_n);
      if (csr_ack !== 1'b0 && rst_cfg_n) fail("csr_ack stays high after csr_req fell");
    end
    csr_busy = 0;
  endtask

  task automatic wr(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err, lost;
    csr_raw(1, addr, data, rdata, err, lost, 0, 1);
    if (!lost && err) fail($sformatf("write 0x%08h to 0x%03h answered with csr_err", data, addr));
  endtask

  task automatic rd(logic [11:0] addr, output logic [31:0] data);
    bit err, lost;
    csr_raw(0, addr, 0, data, err, lost, 0, 1);
    if (!lost && err) fail($sformatf("read of 0x%03h answered with csr_err", addr));
  endtask

  // Ethernet senders
  eth_frame tx_queue [2][$];
  int       tx_idle [2] = '{2, 2};
  int       tx_aborted [2];
  bit       tx_count_off [2];
  longint   tx_frames_sent [2];
  bit       tx_busy [2];
  bit       tx_hold [2];
  bit       tx_guard [2] = '{1, 1};
  eth_frame tx_resend [2];
  real      tx_eop_at [2][$];
  bit       tx_open [2];
  eth_frame open_frame [2];
  rx_handle open_handle [2];
  real      open_end [2];

  task automatic eth_edge(int port);
    if (port == 0) @(negedge eth_rx_clk0);
    else @(negedge eth_rx_clk1);
  endtask

  task automatic eth_idle(int port);
    eth_valid[port] = 0;
    eth_sop[port] = 0;
    eth_eop[port] = 0;
    eth_err[port] = 0;
    eth_empty[port] = 0;
    eth_data[port] = 0;
  endtask

  // send one frame, with the model told of its header and end
  task automatic send_frame(int port, eth_frame f, bit now = 0);
    byte unsigned bytes[$];
    int words;
    logic [63:0] data;
    rx_handle handle;
    frame_class_e outcome;
    bit aborted;
    f.build(bytes);
    words = (bytes.size() + 7) / 8;
    aborted = 0;
    tx_busy[port] = 1;
    for (int w = 0; w < words; w++) begin
      if (!(now && w == 0)) eth_edge(port);
      if (f.gaps && w > 0 && $urandom_range(0, 5) == 0) begin
        eth_idle(port);
        eth_edge(port);
      end
      if (!rst_eth_n[port]) begin
        aborted = 1;
        break;
      end
      data = 0;
      for (int b = 0; b < 8; b++)
        if (8 * w + b < bytes.size()) data[63 - 8*b -: 8] = bytes[8 * w + b];
      eth_data[port] = data;
      eth_valid[port] = 1;
      eth_sop[port] = (w == 0);
      eth_eop[port] = (w == words - 1);
      eth_empty[port] = (w == words - 1) ? 3'(8 * words - bytes.size()) : 3'd0;
      eth_err[port] = (w == words - 1) && f.err;
      if (w == 0) begin
        handle = model.rx_start(port, f, bf_now());
      end
    end
    eth_edge(port);
    eth_idle(port);
    if (aborted) begin
      tx_aborted[port]++;
      tx_resend[port] = f;
      if (handle != null) begin
        eth_frame cut = new f;
        cut.err = 1;
        void'(model.rx_end(port, cut, handle, bf_now(), 0));
      end
    end else if (tx_open[port]) begin
      open_frame[port] = f;
      open_handle[port] = handle;
      open_end[port] = bf_now();
      tx_open[port] = 0;
      tx_frames_sent[port]++;
    end else begin
      outcome = model.rx_end(port, f, handle, bf_now(), !tx_count_off[port]);
      tx_frames_sent[port]++;
      tx_eop_at[port].push_back($realtime);
      if (outcome == FR_DM) dm_sample(f);
    end
    repeat (tx_idle[port] - 1) eth_edge(port);
    tx_busy[port] = 0;
  endtask

  // Queued frames keep out of the three cycles after a reset, where the block may ignore them.
  task automatic eth_sender(int port);
    eth_frame f;
    forever begin
      while (tx_queue[port].size() == 0 || tx_hold[port] || !rst_eth_n[port] ||
             (tx_guard[port] && eth_cycles[port] + 1 < eth_ready_cycle[port])) eth_edge(port);
      f = tx_queue[port].pop_front();
      send_frame(port, f);
    end
  endtask

  task automatic eth_drain(int port);
    while (tx_queue[port].size() != 0 || tx_busy[port]) eth_edge(port);
  endtask

  // delay sample as the bench aims it, relative to the arrival stamp estimate
  longint dm_target [int];
  bit     servo_on;
  bit     servo_manual;

  function automatic void dm_sample(eth_frame f);
    if (!servo_on || servo_manual) return;
    if (f.action != 8'd0) return;
    if (dm_target.exists(f.meas_id)) void'(model.servo.sample(dm_target[f.meas_id]));
  endfunction

  // frame builders
  function automatic eth_frame iq_frame(int eaxc, int seq, int msg_len, int unsigned seed, bit vlan = 0);
    eth_frame f = new();
    f.pc_id = 16'(eaxc);
    f.seq_id = 16'(seq);
    f.msg_len = msg_len;
    f.seed = seed;
    f.vlan = vlan;
    return f;
  endfunction

  function automatic eth_frame unknown_frame(int eaxc);
    eth_frame f = iq_frame(eaxc, 0, 1, 32'h5A5A_0001);
    f.tag = "unknown";
    return f;
  endfunction

  // delay message whose delay, as the bench estimates the stamp, is target ns,
  // with the sender's time counted from epoch x 2^32 ns
  int dm_next_id;

  function automatic eth_frame dm_frame(longint target, longint stamp, longint comp_ns = 0, int comp_frac = 0,
                                        logic [7:0] action = 8'd0, longint epoch = 300);
    eth_frame f = new();
    longint sender;
    longint total;
    f.msg_type = 8'd5;
    f.meas_id = 8'(dm_next_id);
    dm_next_id++;
    f.action = action;
    f.comp = (comp_ns <<< 16) + comp_frac;
    dm_target[f.meas_id] = target;
    sender = (stamp - target - comp_ns) & 64'hFFFF_FFFF;
    total = sender + epoch * 64'h1_0000_0000;
    f.ts_sec = 48'(total / 64'd1000000000);
    f.ts_ns = 32'(total % 64'd1000000000);
    return f;
  endfunction

  // The first word goes out one or two edges after the estimate is taken.
  task automatic send_dm(int port, longint target, longint comp_ns = 0, int comp_frac = 0,
                         logic [7:0] action = 8'd0);
    eth_drain(port);
    eth_edge(port);
    tx_queue[port].push_back(dm_frame(target, time_ns_now() + longint'(ETH_NS * 2.0), comp_ns, comp_frac, action));
    eth_drain(port);
  endtask

  // Request with Follow_Up, which carries no time, then its Follow_Up with t1 aimed at target ns
  task automatic send_two_step(int port, longint target);
    eth_frame request = new();
    eth_frame follow_up;
    eth_drain(port);
    eth_edge(port);
    follow_up = dm_frame(target, time_ns_now() + longint'(ETH_NS * 2.0), 0, 0, 8'd5);
    request.msg_type = 8'd5;
    request.meas_id = follow_up.meas_id;
    request.action = 8'd1;
    tx_queue[port].push_back(request);
    tx_queue[port].push_back(follow_up);
    eth_drain(port);
  endtask

  // Send count delay messages back to back on each port, port 1 starting
  // offset Ethernet cycles after port 0. A frame padded to 60 bytes (8 words)
  // and its 2 idle cycles take 10 cycles. Port 1's sender times lie 7 x 2^32 ns
  // after port 0's, so a message mixed from both ports is far off either delay.
  task automatic send_dm_both(int offset, int count, longint target0, longint target1);
    eth_drain(0);
    eth_drain(1);
    @(posedge eth_rx_clk0);
    for (int k = 0; k < count; k++)
      tx_queue[0].push_back(dm_frame(target0, time_ns_now() + longint'(ETH_NS * (1.5 + 10.0 * k)), 0, 0, 8'd0, 300));
    repeat (offset + 1) @(posedge eth_rx_clk1);
    for (int k = 0; k < count; k++)
      tx_queue[1].push_back(dm_frame(target1, time_ns_now() + longint'(ETH_NS * (1.5 + 10.0 * k)), 0, 0, 8'd0, 307));
    eth_drain(0);
    eth_drain(1);
  endtask

  // lane monitors
  bit      mon_on;
  bit      mon_opt7 [2];
  bit      mon_synced [2];
  int      mon_word [2];
  longint  mon_frame [2];
  longint  mon_frames [2];
  longint  mon_last_cycle [2];
  longint  mon_last_frame [2];
  bit      mon_after_stop [2];
  real     lenient_until [2];
  bit      sync_expected;
  longint  mon_mismatch [2];
  longint  mon_words_checked [2];
  bit      phase_on;
  longint  phase_min [2];
  longint  phase_max [2];
  longint  phase_last [2];
  bit      fig_on;
  longint  fig_samples [2];
  longint  fig_frames [2];
  longint  restarts [2];
  real     switch_frac_max;
  bit      iq_check = 1;

  typedef struct {
    longint cycle;
    longint frame;
    int     prev_words;
    bit     after_stop;
  } bf_log_t;
  bf_log_t bf_log [2][$];

  // option switches asked for, with the first frame that can be the restart
  typedef struct {
    bit     opt7;
    longint earliest;
  } switch_t;
  switch_t opt_pending [2][$];
  bit      switching [2];
  longint  switch_earliest [2];
  bit      tail_done [2];
  longint  last_restart [2];

  function automatic bit lenient(int lane);
    return $realtime < lenient_until[lane];
  endfunction

  function automatic void lane_stop(int lane, string why);
    if (!lenient(lane)) fail($sformatf("lane %0d stopped after frame %0d: %s", lane, mon_frame[lane], why));
    mon_synced[lane] = 0;
    mon_after_stop[lane] = 1;
  endfunction

  // A lane in reset goes idle and starts again at a basic frame, which may directly follow its last one.
  int reset_samples [2];

  function automatic void lane_reset_seen(int lane);
    frame_report(lane);
    reset_samples[lane] = 0;
    if (mon_synced[lane]) mon_after_stop[lane] = 1;
    mon_synced[lane] = 0;
  endfunction

  function automatic void begin_switch(int lane);
    switching[lane] = 1;
    tail_done[lane] = 0;
    switch_earliest[lane] = opt_pending[lane][0].earliest;
    if (switch_earliest[lane] < last_restart[lane] + 2) switch_earliest[lane] = last_restart[lane] + 2;
  endfunction

  int    frame_bad [2];
  int    frame_committed [2];
  string frame_first [2];

  function automatic void frame_report(int lane);
    if (frame_bad[lane] != 0)
      fail_sample($sformatf("lane %0d frame %0d: %0d samples differ, first %s", lane, mon_frame[lane],
                            frame_bad[lane], frame_first[lane]));
    frame_bad[lane] = 0;
  endfunction

  function automatic void lane_frame_start(int lane, logic [63:0] data, logic [7:0] ctrl);
    longint f;
    longint guess;
    longint phase;
    real    elapsed;
    real    frac;
    bf_log_t entry;
    if (data[63:56] !== 8'hBC || data[27:0] !== 28'h0 || ctrl !== 8'h80)
      fail($sformatf("lane %0d word 0 is %016h ctrl %02h", lane, data, ctrl));
    guess = mon_synced[lane] ? mon_frame[lane] + 1 : longint'(bf_now());
    f = frame_unwrap(frame_index(int'(data[39:28]), int'(data[47:40]), int'(data[55:48])), guess);
    if (data[47:40] >= 8'd150) fail($sformatf("lane %0d hyperframe %0d", lane, data[47:40]));
    entry.cycle = core_cycles;
    entry.frame = f;
    entry.prev_words = mon_synced[lane] ? mon_word[lane] : -1;
    entry.after_stop = !mon_synced[lane];
    if (bf_log[lane].size() < 4000) bf_log[lane].push_back(entry);
    if (mon_synced[lane]) begin
      if (mon_word[lane] != lane_words(mon_opt7[lane]) && !lenient(lane) && !sync_expected)
        fail($sformatf("lane %0d frame %0d has %0d words", lane, mon_frame[lane], mon_word[lane]));
      if (f != mon_frame[lane] + 1 && !lenient(lane) && !sync_expected)
        fail($sformatf("lane %0d frame %0d follows frame %0d", lane, f, mon_frame[lane]));
      if (mon_word[lane] == lane_words(mon_opt7[lane])) mon_frames[lane]++;
      if (fig_on && mon_word[lane] == lane_words(mon_opt7[lane])) begin
        fig_frames[lane]++;
        fig_samples[lane] += frame_committed[lane];
      end
    end else if (mon_after_stop[lane]) begin
      restarts[lane]++;
      elapsed = real'(core_cycles - mon_last_cycle[lane]) / real'(CORE_PER_BF);
      frac = elapsed - real'(f - mon_last_frame[lane]);
      if (frac < 0) frac = -frac;
      if (frac > switch_frac_max) switch_frac_max = frac;
      if (frac > 0.35 && !lenient(lane))
        fail($sformatf("lane %0d restarts at frame %0d, %0.2f frames from the timer", lane, f, frac));
    end
    phase = core_cycles - longint'(CORE_PER_BF) * f;
    phase_last[lane] = phase;
    if (phase_on) begin
      if (phase < phase_min[lane]) phase_min[lane] = phase;
      if (phase > phase_max[lane]) phase_max[lane] = phase;
    end
    mon_synced[lane] = 1;
    mon_after_stop[lane] = 0;
    frame_committed[lane] = 0;
    mon_word[lane] = 1;
    mon_frame[lane] = f;
    mon_last_cycle[lane] = core_cycles;
    mon_last_frame[lane] = f;
    if (lane == 0 || !mon_synced[0]) begin
      anchor_frame = real'(f) + (mon_opt7[lane] ? 0.22 : 0.1);
      anchor_cycle = core_cycles;
    end
  endfunction

  function automatic void lane_word(int lane, logic [63:0] data, logic [7:0] ctrl, logic bf_start);
    int k;
    logic [31:0] expected [2];
    bit dont_care [2];
    bit from_message [2];
    real t;
    if (!mon_on) return;
    if ($isunknown({data, ctrl, bf_start})) begin
      if (!lenient(lane)) fail($sformatf("lane %0d output is unknown", lane));
      return;
    end
    if (bf_start) begin
      frame_report(lane);
      lane_frame_start(lane, data, ctrl);
      return;
    end
    if (!mon_synced[lane]) begin
      if ((data != 0 || ctrl != 0) && !lenient(lane))
        fail($sformatf("lane %0d sends %016h ctrl %02h outside a frame", lane, data, ctrl));
      return;
    end
    if (mon_word[lane] >= lane_words(mon_opt7[lane])) begin
      if (data != 0 || ctrl != 0) begin
        if (!lenient(lane)) fail($sformatf("lane %0d word %0d of frame %0d is %016h ctrl %02h without bf_start",
                                           lane, mon_word[lane], mon_frame[lane], data, ctrl));
        mon_synced[lane] = 0;
        mon_after_stop[lane] = 1;
      end else begin
        mon_frames[lane]++;
        if (fig_on) begin
          fig_frames[lane]++;
          fig_samples[lane] += frame_committed[lane];
        end
        mon_word[lane] = 0;
        frame_report(lane);
        lane_stop(lane, "no word 0 after a full frame");
      end
      return;
    end
    if (ctrl != 0 && !lenient(lane))
      fail($sformatf("lane %0d word %0d of frame %0d has ctrl %02h", lane, mon_word[lane], mon_frame[lane], ctrl));
    if (mon_word[lane] < lane_first_iq(mon_opt7[lane])) begin
      if (data != 0 && !lenient(lane))
        fail($sformatf("lane %0d control word %0d of frame %0d is %016h", lane, mon_word[lane], mon_frame[lane], data));
    end else if (iq_check && !lenient(lane)) begin
      k = mon_word[lane] - lane_first_iq(mon_opt7[lane]);
      t = bf_now();
      for (int i = 0; i < 2; i++)
        model.expect_sample(lane, mon_frame[lane], 2 * k + i, t, expected[i], dont_care[i], from_message[i]);
      mon_words_checked[lane]++;
      for (int i = 0; i < 2; i++) begin
        if (dont_care[i]) continue;
        if ((i == 0 ? data[63:32] : data[31:0]) !== expected[i]) begin
          mon_mismatch[lane]++;
          if (frame_bad[lane] == 0)
            frame_first[lane] = $sformatf("sample %0d is %08h, model %08h (%s, %s)", 2 * k + i,
                                          i == 0 ? data[63:32] : data[31:0], expected[i], model.describe(lane, mon_frame[lane], 2 * k + i),
                                          model.locate(lane, mon_frame[lane], 2 * k + i, i == 0 ? data[63:32] : data[31:0]));
          frame_bad[lane]++;
        end else if (from_message[i]) begin
          frame_committed[lane]++;
        end
      end
    end
    mon_word[lane]++;
  endfunction

  function automatic longint word_frame(logic [63:0] data);
    return frame_unwrap(frame_index(int'(data[39:28]), int'(data[47:40]), int'(data[55:48])), longint'(bf_now()));
  endfunction

  // The lane clock changes at an unknown point of a switch. The old frame is checked on the old
  // clock up to ten words before its end, and the restart is looked for on the new clock only.
  function automatic void lane_sample(int lane, bit clock7, logic [63:0] data, logic [7:0] ctrl, logic bf_start);
    longint f;
    if (!mon_on) return;
    if (!switching[lane]) begin
      if (clock7 != mon_opt7[lane]) return;
      if (!rst_lane_n[lane]) begin
        reset_samples[lane]++;
        if (reset_samples[lane] > 2 && {data, ctrl, bf_start} !== '0)
          fail($sformatf("lane %0d sends %016h ctrl %02h bf_start %b in its reset", lane, data, ctrl, bf_start));
        return;
      end
      lane_word(lane, data, ctrl, bf_start);
      return;
    end

    // old clock
    if (clock7 == mon_opt7[lane]) begin
      if (tail_done[lane]) return;
      if (bf_start === 1'b1 || !mon_synced[lane] || mon_word[lane] >= lane_words(mon_opt7[lane]) - 10) begin
        frame_report(lane);
        tail_done[lane] = 1;
        return;
      end
      lane_word(lane, data, ctrl, bf_start);
      return;
    end

    // new clock
    if (clock7 != opt_pending[lane][0].opt7 || bf_start !== 1'b1 || $isunknown(data)) return;
    f = word_frame(data);
    if (f < switch_earliest[lane]) return;
    mon_opt7[lane] = opt_pending[lane][0].opt7;
    void'(opt_pending[lane].pop_front());
    model.set_option(lane, mon_opt7[lane], f);
    last_restart[lane] = f;
    switching[lane] = 0;
    mon_synced[lane] = 0;
    mon_after_stop[lane] = 1;
    lane_frame_start(lane, data, ctrl);
    if (opt_pending[lane].size() != 0) begin_switch(lane);
  endfunction

  always @(negedge cpri_clk_10) begin
    lane_sample(0, 0, cpri_data[0], cpri_ctrl[0], cpri_bf_start[0]);
    lane_sample(1, 0, cpri_data[1], cpri_ctrl[1], cpri_bf_start[1]);
  end

  always @(negedge cpri_clk_7) begin
    lane_sample(0, 1, cpri_data[0], cpri_ctrl[0], cpri_bf_start[0]);
    lane_sample(1, 1, cpri_data[1], cpri_ctrl[1], cpri_bf_start[1]);
  end

  task automatic wait_lane_frames(int lane, int count, real timeout_ns);
    longint start = mon_frames[lane];
    real limit = $realtime + timeout_ns;
    while (mon_frames[lane] < start + count && $realtime < limit) #(BF_NS / 4.0);
    if (mon_frames[lane] < start + count)
      fail($sformatf("lane %0d sent %0d of %0d frames in %0.0f ns", lane, mon_frames[lane] - start, count, timeout_ns));
  endtask

  // resets
  task automatic hold_reset(string which, real length);
    say($sformatf("reset %s for %0.0f ns", which, length));
    set_reset(which, 0);
    #(length);
    set_reset(which, 1);
  endtask

  // first cycle of a port that is sure to see a frame start
  function automatic void eth_window(int port);
    eth_ready_cycle[port] = (rst_core_n && rst_eth_n[port]) ? eth_cycles[port] + 4 : 64'h3FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void set_reset(string which, bit level);
    real release_at;
    release_at = level ? $realtime + 800.0 : 1.0e18;
    case (which)
      "core": begin
        rst_core_n = level;
        lenient_until[0] = release_at;
        lenient_until[1] = release_at;
        eth_window(0);
        eth_window(1);
        core_ready_cycle = level ? cfg_cycles + 7 : 64'h3FFF_FFFF_FFFF_FFFF;
        if (!level) begin
          core_asserts++;
          model.core_reset(bf_now());
          servo_on = 0;
        end else begin
          timer_zero_cycle = core_cycles + 2;
          anchor_frame = 0.0;
          anchor_cycle = core_cycles + 2;
          for (int l = 0; l < 2; l++) begin
            opt_pending[l].delete();
            switching[l] = 0;
            mon_opt7[l] = 0;
          end
        end
      end
      "eth0": begin
        rst_eth_n[0] = level;
        eth_window(0);
      end
      "eth1": begin
        rst_eth_n[1] = level;
        eth_window(1);
      end
      "lane0": begin
        rst_lane_n[0] = level;
        lenient_until[0] = release_at;
        if (!level) lane_reset_seen(0);
      end
      "lane1": begin
        rst_lane_n[1] = level;
        lenient_until[1] = release_at;
        if (!level) lane_reset_seen(1);
      end
      "cfg": rst_cfg_n = level;
      default: fail({"no reset named ", which});
    endcase
  endfunction

  // context set-up
  class stream;
    ctx_session session;
    int  port;
    int  count;
    int  next;
    real lead;
    bit  vlan;
    bit  gaps;
    bit  stop;
    bit  done;
    int  skip [int];
    int  early [int];
    eth_frame inject [int];
  endclass

  stream streams [$];
  int    region_next;

  // context set-up in two passes, so that the air time can be chosen late
  task automatic ctx_prepare(int ctx, int base, int msg_len, int slots, int start_seq, int position, int length);
    wr(ctx_reg(ctx, C_CONTROL), 32'h0);
    wr(ctx_reg(ctx, C_REGION), {2'b00, 6'(slots), 1'b0, 7'(msg_len), 5'b0, 11'(base)});
    wr(ctx_reg(ctx, C_START), 32'(start_seq & 16'hFFFF));
    wr(ctx_reg(ctx, C_CONTAINER), {8'h0, 8'(length), 8'h0, 8'(position)});
  endtask

  task automatic ctx_arm(int ctx, int lane, int eaxc, int base, int msg_len, int slots, int start_seq,
                         longint air, int position, int length, output ctx_session session);
    real t;
    wr(ctx_reg(ctx, C_AIR_TIME), {4'h0, frame_fields(air)});
    t = bf_now();
    if (real'(air) < t + 2.5) fail($sformatf("context %0d air time %0d is too close to its enable at %0.1f", ctx, air, t));
    wr(ctx_reg(ctx, C_CONTROL), {16'(eaxc), 14'h0, 1'(lane), 1'b1});
    session = model.enable(ctx, lane, eaxc, base, msg_len, slots, start_seq, air, position, length,
                           mon_opt7[lane], bf_now());
  endtask

  task automatic ctx_setup(int ctx, int lane, int eaxc, int base, int msg_len, int slots, int start_seq,
                           longint air, int position, int length, output ctx_session session);
    ctx_prepare(ctx, base, msg_len, slots, start_seq, position, length);
    ctx_arm(ctx, lane, eaxc, base, msg_len, slots, start_seq, air, position, length, session);
  endtask

  task automatic ctx_disable(int ctx);
    real t0;
    // tell the model first, because the lanes show the disable before the write completes
    t0 = bf_now() + 0.18;
    model.disable_ctx(ctx, t0);
    wr(ctx_reg(ctx, C_CONTROL), 32'h0);
    say($sformatf("context %0d disabled at frame %0.2f", ctx, t0));
  endtask

  // message stream of one context
  function automatic stream new_stream(ctx_session session, int port, int count, real lead);
    stream st = new();
    st.session = session;
    st.port = port;
    st.count = count;
    st.lead = lead;
    streams.push_back(st);
    return st;
  endfunction

  function automatic eth_frame stream_frame(stream st, int index, int variant = 0);
    eth_frame f;
    f = iq_frame(st.session.eaxc, st.session.start_seq + index, st.session.msg_len,
                 msg_seed(st.session.uid, index, variant), st.vlan);
    f.gaps = st.gaps;
    return f;
  endfunction

  function automatic real due_bf(stream st, int index);
    return real'(st.session.air) + real'(index * st.session.per_msg) / real'(st.session.length) - st.lead;
  endfunction

  task automatic stream_run(stream st);
    int index;
    while (!st.stop && st.next < st.count) begin
      index = st.next;
      wait_bf(due_bf(st, index));
      if (st.stop) break;
      if (st.inject.exists(index)) tx_queue[st.port].push_back(st.inject[index]);
      if (st.early.exists(index)) tx_queue[st.port].push_back(stream_frame(st, st.early[index]));
      if (!st.skip.exists(index)) tx_queue[st.port].push_back(stream_frame(st, index));
      st.next++;
    end
    st.done = 1;
  endtask

  task automatic start_streams();
    foreach (streams[i]) begin
      automatic stream st = streams[i];
      if (!st.done && st.next == 0) fork stream_run(st); join_none
    end
  endtask

  task automatic wait_streams();
    foreach (streams[i]) while (!streams[i].done) #(BF_NS);
    eth_drain(0);
    eth_drain(1);
  endtask

  // time at which no read decision of the session lies within the next span frames
  function automatic bit session_quiet(ctx_session s, real t, real span);
    window_t win;
    if (t < real'(s.air) + 1.0 && t + span > real'(s.air) - 1.5) return 0;
    for (int i = s.decided; i < s.decided + 3; i++) begin
      win = s.first_read(i);
      if (win.lo < t + span + 0.2 && win.hi > t - 0.2) return 0;
    end
    for (int i = s.released; i < s.released + 3; i++) begin
      win = s.last_read(i);
      if (win.lo < t + span + 0.2 && win.hi > t - 0.2) return 0;
    end
    return 1;
  endfunction

  // disable a context where its counters are settled
  task automatic ctx_disable_quiet(int ctx);
    ctx_session s = model.current[ctx];
    real limit = bf_now() + 6.0;
    model.advance(bf_now());
    while (!session_quiet(s, bf_now(), 0.8) && bf_now() < limit) begin
      #(BF_NS / 8.0);
      s.advance(bf_now());
    end
    ctx_disable(ctx);
  endtask

  // counters of a context against the model
  task automatic check_ctx_counters(int ctx);
    ctx_session s = model.current[ctx];
    logic [31:0] v;
    s.advance(bf_now());
    rd(ctx_reg(ctx, C_MESSAGES), v);
    check_count($sformatf("context %0d CNT_MESSAGES", ctx), v, s.messages);
    rd(ctx_reg(ctx, C_SEQ_ERRORS), v);
    check_count($sformatf("context %0d CNT_SEQ_ERRORS", ctx), v, s.seq_errors);
    rd(ctx_reg(ctx, C_OVERRUNS), v);
    check_count($sformatf("context %0d CNT_OVERRUNS", ctx), v, s.overruns);
    rd(ctx_reg(ctx, C_UNDERRUNS), v);
    if (v < s.underruns || v > s.underruns + s.underruns_open())
      fail($sformatf("context %0d CNT_UNDERRUNS is %0d, model %0d to %0d", ctx, v, s.underruns, s.underruns + s.underruns_open()));
    if (s.ambiguous != 0) begin
      fail($sformatf("context %0d: %0d model outcomes were too close to call", ctx, s.ambiguous));
      foreach (s.notes[i]) say({"  ", s.notes[i]});
    end
  endtask

  task automatic clear_ctx_counters(int ctx);
    wr(ctx_reg(ctx, C_MESSAGES), 0);
    wr(ctx_reg(ctx, C_SEQ_ERRORS), 0);
    wr(ctx_reg(ctx, C_OVERRUNS), 0);
    wr(ctx_reg(ctx, C_UNDERRUNS), 0);
  endtask

  task automatic check_port_counters(int port, int frames_slack = 0, int frames_lag = 0);
    logic [31:0] v;
    rd(port_reg(port, R_RX_FRAMES), v);
    if (v + frames_lag < model.rx_frames[port] || v > model.rx_frames[port] + frames_slack)
      fail($sformatf("port %0d RX_FRAMES is %0d, model %0d", port, v, model.rx_frames[port]));
    rd(port_reg(port, R_RX_BAD), v);
    check_count($sformatf("port %0d RX_BAD", port), v, model.rx_bad[port]);
    rd(port_reg(port, R_RX_DROPPED), v);
    check_count($sformatf("port %0d RX_DROPPED", port), v, model.rx_dropped[port]);
    rd(port_reg(port, R_RX_OVERFLOW), v);
    check_count($sformatf("port %0d RX_OVERFLOW", port), v, model.rx_overflow[port]);
    rd(port_reg(port, R_RX_UNKNOWN), v);
    check_count($sformatf("port %0d RX_UNKNOWN", port), v, model.rx_unknown[port]);
  endtask

  task automatic clear_port_counters(int port);
    wr(port_reg(port, R_RX_FRAMES), 0);
    wr(port_reg(port, R_RX_BAD), 0);
    wr(port_reg(port, R_RX_DROPPED), 0);
    wr(port_reg(port, R_RX_OVERFLOW), 0);
    wr(port_reg(port, R_RX_UNKNOWN), 0);
    model.rx_frames[port] = 0;
    model.rx_bad[port] = 0;
    model.rx_dropped[port] = 0;
    model.rx_overflow[port] = 0;
    model.rx_unknown[port] = 0;
  endtask

  // CTX_STATE against the model
  task automatic check_ctx_state(int ctx);
    ctx_session s = model.current[ctx];
    logic [31:0] v;
    real t0;
    int phase;
    int reference;
    t0 = bf_now();
    rd(ctx_reg(ctx, C_STATE), v);
    phase = s.phase_at((t0 + bf_now()) / 2.0);
    reference = s.reference_at((t0 + bf_now()) / 2.0);
    if (phase >= 0 && int'(v[25:24]) != phase)
      fail($sformatf("context %0d CTX_STATE phase %0d, model %0d", ctx, v[25:24], phase));
    if (phase == 3 && reference >= 0) begin
      if (int'(v[15:0]) != reference)
        fail($sformatf("context %0d reference sequence ID %0d, model %0d", ctx, v[15:0], reference));
      if (int'(v[20:16]) != ((reference - s.start_seq) & 16'hFFFF) % s.slots)
        fail($sformatf("context %0d reference slot %0d, model %0d", ctx, v[20:16], ((reference - s.start_seq) & 16'hFFFF) % s.slots));
    end
  endtask

  // option switch through CONTROL
  bit     opt_requested;
  logic [31:0] control_bits = '0;

  // An option write is made early in a basic frame, so that the frame it stops is known.
  task automatic write_control(logic [31:0] value);
    switch_t request;
    if (value[CTL_OPTION] != opt_requested) begin
      while (bf_now() - real'(longint'($floor(bf_now()))) < 0.15 || bf_now() - real'(longint'($floor(bf_now()))) > 0.45)
        #(BF_NS / 32.0);
      request.opt7 = value[CTL_OPTION];
      request.earliest = longint'($floor(bf_now())) + 2;
      for (int l = 0; l < 2; l++) begin
        opt_pending[l].push_back(request);
        if (!switching[l]) begin_switch(l);
      end
      opt_requested = value[CTL_OPTION];
    end
    control_bits = value & 32'h0000_0301;
    servo_on = value[CTL_SERVO_ENABLE];
    model.servo.set_enable(servo_on);
    wr(R_CONTROL, value);
  endtask

  task automatic wait_switch_done(real timeout_ns, output real took);
    logic [31:0] v;
    real start = $realtime;
    do begin
      rd(R_STATUS, v);
    end while (v[ST_SWITCH_BUSY] && $realtime < start + timeout_ns);
    took = $realtime - start;
    if (v[ST_SWITCH_BUSY]) fail($sformatf("STATUS.SWITCH_BUSY still 1 after %0.0f ns", timeout_ns));
  endtask

  // bring the block up from reset at option 10
  task automatic bring_up(bit lanes_last);
    logic [31:0] v;
    real took;
    mon_on = 1;
    for (int l = 0; l < 2; l++) begin
      lenient_until[l] = 1.0e18;
      eth_idle(l);
    end

    // Drop every reset before the first clock edge, so that the asynchronous clears act on the
    // power-up state. The simulator sees no edge from a change made at time 0.
    #(0.05);
    rst_core_n = 0;
    rst_eth_n = '{0, 0};
    rst_lane_n = '{0, 0};
    rst_cfg_n = 0;
    #(150.0);

    // release order
    if (lanes_last) begin
      say("release cfg, core and both ports together, the lanes 30 and 40 ns later");
      set_reset("cfg", 1);
      set_reset("eth0", 1);
      set_reset("eth1", 1);
      set_reset("core", 1);
      #(30.0);
      set_reset("lane0", 1);
      #(10.0);
      set_reset("lane1", 1);
    end else begin
      set_reset("core", 1);
      #(7.3);
      set_reset("eth0", 1);
      #(5.1);
      set_reset("eth1", 1);
      #(4.9);
      set_reset("lane0", 1);
      #(6.2);
      set_reset("lane1", 1);
      #(3.7);
      set_reset("cfg", 1);
    end
    rd(R_ID, v);
    if (v[31:16] !== 16'h4957) fail($sformatf("ID reads %08h", v));
    contexts = int'(v[7:0]);
    if (contexts < 8 || contexts > 24) fail($sformatf("ID gives %0d contexts", contexts));
    model.contexts = contexts;
    say($sformatf("ID %08h, %0d contexts", v, contexts));
    wait_switch_done(3000.0, took);
    wait_lane_frames(0, 2, 3000.0);
    wait_lane_frames(1, 2, 3000.0);
    rd(R_STATUS, v);
    check(v[ST_LANE0_RUNNING] && v[ST_LANE1_RUNNING], $sformatf("STATUS %08h after start-up, lanes not running", v));
    check(!v[ST_OPTION_ACTIVE], $sformatf("STATUS %08h after start-up, not option 10", v));
    say($sformatf("lanes running, frame %0.1f", bf_now()));
  endtask

  task automatic go_option7();
    real took;
    write_control(control_bits | 32'h1);
    wait_switch_done(5000.0, took);
    wait_lane_frames(0, 2, 3000.0);
    wait_lane_frames(1, 2, 3000.0);
    say($sformatf("option 7 in force after %0.0f ns", took));
  endtask

  // load plan: lane L takes its contexts from port L
  typedef struct {
    int ctx;
    int lane;
    int position;
    int length;
    int msg_len;
    int slots;
    int start_seq;
    real lead;
  } plan_t;

  plan_t plan [$];

  function automatic void plan_add(int ctx, int lane, int position, int length, int msg_len, int slots,
                                   int start_seq, real lead);
    plan_t p;
    p.ctx = ctx;
    p.lane = lane;
    p.position = position;
    p.length = length;
    p.msg_len = msg_len;
    p.slots = slots;
    p.start_seq = start_seq;
    p.lead = lead;
    plan.push_back(p);
  endfunction

  // enable every planned context with one air time, and create its stream
  task automatic plan_start(int frames, real air_gap = 2.0);
    longint air;
    real max_lead = 0;
    real t0;
    real per_write;
    int base [$];
    ctx_session s;
    stream st;
    foreach (plan[i]) if (plan[i].lead > max_lead) max_lead = plan[i].lead;
    t0 = bf_now();
    foreach (plan[i]) begin
      base.push_back(region_next);
      ctx_prepare(plan[i].ctx, region_next, plan[i].msg_len, plan[i].slots, plan[i].start_seq,
                  plan[i].position, plan[i].length);
      region_next = (region_next + plan[i].msg_len * plan[i].slots) % POOL_WORDS;
    end
    per_write = (bf_now() - t0) / real'(4 * plan.size());
    air = longint'(bf_now() + per_write * real'(2 * plan.size()) + max_lead + air_gap + 1.5);
    foreach (plan[i]) begin
      ctx_arm(plan[i].ctx, plan[i].lane, 16'h1000 + 16'h0111 * plan[i].ctx, base[i], plan[i].msg_len,
              plan[i].slots, plan[i].start_seq, air, plan[i].position, plan[i].length, s);
      st = new_stream(s, plan[i].lane, (frames * plan[i].length + s.per_msg - 1) / s.per_msg, plan[i].lead);
      st.vlan = plan[i].lane;
    end
    if (bf_now() > real'(air) - max_lead - 0.5) fail($sformatf("set-up ran into the first messages, frame %0.1f", bf_now()));
    say($sformatf("%0d contexts enabled, air time frame %0d, %0.2f frames a write", plan.size(), air, per_write));
  endtask

  function automatic stream find_stream(int ctx);
    for (int i = streams.size() - 1; i >= 0; i--) if (streams[i].session.ctx == ctx) return streams[i];
    return null;
  endfunction

  // end of a traffic phase: settle, disable each context quietly, check counters
  task automatic plan_finish(bit check_state = 1);
    wait_streams();
    #(BF_NS * 2.0);
    foreach (plan[i]) begin
      if (check_state) check_ctx_state(plan[i].ctx);
      ctx_disable_quiet(plan[i].ctx);
    end
    foreach (plan[i]) check_ctx_counters(plan[i].ctx);
    check_port_counters(0);
    check_port_counters(1);
    plan.delete();
  endtask

  // full-load workload of four containers a lane
  task automatic workload(bit opt7, int frames);
    int per_lane = opt7 ? 60 : 180;
    int length = per_lane / 4;
    int msg_len = length;
    real words;
    if (opt7) go_option7();
    for (int l = 0; l < 2; l++)
      for (int c = 0; c < 4; c++)
        plan_add(4 * l + c, l, c * length, length, msg_len, 5, (c == 3) ? 65500 - 7 * l : 100 * (4 * l + c), 6.0 + c);
    plan_start(frames + 12);
    start_streams();
    wait_bf(real'(plan[0].start_seq >= 0 ? model.current[0].air : 0) + 2.0);
    fig_on = 1;
    for (int l = 0; l < 2; l++) begin
      fig_samples[l] = 0;
      fig_frames[l] = 0;
    end
    say($sformatf("measuring %0d frames", frames));
    wait_bf(real'(model.current[0].air) + 2.0 + real'(frames));
    fig_on = 0;
    words = 0;
    for (int l = 0; l < 2; l++)
      if (fig_frames[l] != 0) words += real'(fig_samples[l]) / 4.0 / real'(fig_frames[l]);
    say($sformatf("lane frames measured %0d and %0d, words checked %0d and %0d",
                  fig_frames[0], fig_frames[1], mon_words_checked[0], mon_words_checked[1]));
    // Four containers open a lane's gates in each measured frame, and the framer asserts the bound on each
    say($sformatf("gate events checked %0d and %0d within 7 core cycles", 4 * fig_frames[0], 4 * fig_frames[1]));
    if (!opt7) $display("FIGURE iq_words_per_frame %0.2f", words);
    else say($sformatf("iq words per frame %0.2f", words));
    check(words >= (opt7 ? 29.99 : 89.99), $sformatf("%0.2f IQ words per frame from committed messages", words));
    for (int c = 0; c < 8; c++) check_ctx_state(c);
    plan_finish(0);
  endtask

  // option switch under traffic
  task automatic test_option_switch();
    real took;
    logic [31:0] v;
    for (int l = 0; l < 2; l++) begin
      plan_add(2 * l, l, 0, 30, 30, 6, 7 + 40 * l, 8.0);
      plan_add(2 * l + 1, l, 30, 30, 15, 8, 3000 + 40 * l, 9.0);
    end
    plan_start(130);
    start_streams();
    wait_bf(real'(model.current[0].air) + 6.0);
    for (int round = 0; round < 3; round++) begin
      bit target = (round == 1) ? 0 : 1;
      say($sformatf("switch to option %0d", target ? 7 : 10));
      restarts[0] = 0;
      restarts[1] = 0;
      write_control(target ? 32'h1 : 32'h0);
      rd(R_STATUS, v);
      check(v[ST_SWITCH_BUSY] == 1, $sformatf("STATUS %08h right after the option write, SWITCH_BUSY not set", v));
      check(v[ST_OPTION_ACTIVE] == !target, $sformatf("STATUS %08h during the switch, OPTION_ACTIVE already moved", v));
      if (round == 2) begin
        say("write option 10 during the switch, taken when it ends");
        write_control(32'h0);
        rd(R_CONTROL, v);
        check(v[0] == 0, $sformatf("CONTROL %08h after the second option write", v));
        target = 0;
        wait_switch_done(6000.0, took);
        rd(R_STATUS, v);
        if (v[ST_SWITCH_BUSY] == 0 && v[ST_OPTION_ACTIVE] == 1) begin
          say("first switch ended, the pending write follows");
        end
        #(BF_NS * 2);
      end
      wait_switch_done(6000.0, took);
      rd(R_STATUS, v);
      check(v[ST_OPTION_ACTIVE] == target, $sformatf("STATUS %08h after the switch to option %0d", v, target ? 7 : 10));
      check(v[ST_SWITCH_BUSY] == 0, $sformatf("STATUS %08h after the switch", v));
      say($sformatf("switch done in %0.0f ns", took));
      wait_lane_frames(0, 6, 4000.0);
      wait_lane_frames(1, 6, 4000.0);
      check(restarts[0] == (round == 2 ? 2 : 1) && restarts[1] == restarts[0],
            $sformatf("lanes restarted %0d and %0d times", restarts[0], restarts[1]));
      check(opt_pending[0].size() == 0 && opt_pending[1].size() == 0, "a lane did not follow the option switch");
      check(mon_frame[0] == mon_frame[1] || mon_frame[0] == mon_frame[1] + 1 || mon_frame[0] + 1 == mon_frame[1],
            $sformatf("lanes at frames %0d and %0d after the switch", mon_frame[0], mon_frame[1]));
      #(BF_NS * 10);
    end
    say($sformatf("worst restart offset from the timer %0.2f frames", switch_frac_max));
    switch_in_lane_reset();
    plan_finish();
  endtask

  // A switch to option 7 made while lane 1 is held in reset must wait for the reset to end.
  task automatic switch_in_lane_reset();
    real took;
    real reset_at;
    real hold_end;
    int reads = 0;
    longint words [2];
    logic [31:0] v;
    say("case switch to option 7 with lane 1 held in reset");
    restarts[0] = 0;
    restarts[1] = 0;
    reset_at = $realtime;
    set_reset("lane1", 0);
    #(RESET_NS);
    write_control(control_bits | 32'h1);

    // held at step 3 for four basic frames
    hold_end = $realtime + 4.0 * BF_NS;
    while ($realtime < hold_end) begin
      rd(R_STATUS, v);
      reads++;
      check(v[ST_SWITCH_BUSY] == 1 && v[ST_OPTION_ACTIVE] == 0,
            $sformatf("STATUS %08h while lane 1 is in reset, the switch did not wait", v));
    end
    check(restarts[0] == 0 && restarts[1] == 0,
          $sformatf("lanes restarted %0d and %0d times while lane 1 was in reset", restarts[0], restarts[1]));
    say($sformatf("SWITCH_BUSY 1 in %0d reads over %0.0f ns of lane reset", reads, $realtime - reset_at));
    set_reset("lane1", 1);
    words = mon_words_checked;

    // the switch goes on after the release
    wait_switch_done(5000.0, took);
    rd(R_STATUS, v);
    check(v[ST_OPTION_ACTIVE] == 1 && v[ST_SWITCH_BUSY] == 0,
          $sformatf("STATUS %08h after lane 1 left its reset, switch not done", v));
    say($sformatf("switch done %0.0f ns after the release", took));
    wait_lane_frames(0, 6, 4000.0);
    wait_lane_frames(1, 6, 4000.0);
    check(restarts[0] == 1 && restarts[1] == 1, $sformatf("lanes restarted %0d and %0d times", restarts[0], restarts[1]));
    check(opt_pending[0].size() == 0 && opt_pending[1].size() == 0, "a lane did not follow the option switch");
    check(mon_opt7[0] && mon_opt7[1], "a lane restarted outside option 7");
    check(mon_frame[0] == mon_frame[1] || mon_frame[0] == mon_frame[1] + 1 || mon_frame[0] + 1 == mon_frame[1],
          $sformatf("lanes at frames %0d and %0d after the switch", mon_frame[0], mon_frame[1]));
    check(mon_words_checked[0] > words[0] && mon_words_checked[1] > words[1], "no IQ words checked after the switch");
    say($sformatf("both lanes at option 7, %0d and %0d IQ words checked since the release",
                  mon_words_checked[0] - words[0], mon_words_checked[1] - words[1]));
  endtask

  bit streaming;

  // register port
  task automatic test_regs();
    logic [31:0] v;
    logic [31:0] v2;
    logic [31:0] pattern;
    logic [31:0] mask;
    logic [11:0] a;
    logic [11:0] addrs [$];
    logic [11:0] bad [$];
    bit err, lost;
    reg_kind_e kind;
    int checked;
    mon_on = 0;
    for (int g = 0; g < 'h100; g += 4) addrs.push_back(12'(g));
    for (int c = 0; c <= contexts && c < 40; c++)
      for (int o = 0; o < 'h40; o += 4) addrs.push_back(ctx_reg(c, 12'(o)));

    say("reset values of every address");
    checked = 0;
    foreach (addrs[i]) begin
      a = addrs[i];
      kind = reg_kind(a, contexts);
      csr_raw(0, a, 0, v, err, lost);
      if (kind == REG_NONE) begin
        check(err && v == 0, $sformatf("read of unmapped 0x%03h gives err %0d data %08h", a, err, v));
      end else begin
        check(!err, $sformatf("read of 0x%03h answered with csr_err", a));
        if (a == R_STATUS) check((v & ~32'h0000_000C) == 0, $sformatf("STATUS %08h after reset", v));
        else if (!reg_live(a) || a >= 12'h400)
          check(v == reg_reset(a, contexts), $sformatf("0x%03h reads %08h after reset, expected %08h", a, v, reg_reset(a, contexts)));
        checked++;
      end
    end
    say($sformatf("%0d registers read", checked));

    say("read-write fields");
    foreach (addrs[i]) begin
      a = addrs[i];
      if (reg_kind(a, contexts) != REG_RW || a == R_CONTROL || a == R_INC_NOMINAL) continue;
      mask = reg_rw_mask(a);
      if (a >= 12'h400 && (a & 12'h03F) == C_CONTROL) mask = 32'hFFFF_0002;
      wr(a, 32'hFFFF_FFFF & (a >= 12'h400 && (a & 12'h03F) == C_CONTROL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF));
      rd(a, v);
      check(v == mask, $sformatf("0x%03h reads %08h after writing ones, expected %08h", a, v, mask));
      pattern = $urandom();
      if (a >= 12'h400 && (a & 12'h03F) == C_CONTROL) pattern[0] = 0;
      wr(a, pattern);
      rd(a, v);
      check(v == (pattern & mask), $sformatf("0x%03h reads %08h after writing %08h", a, v, pattern));
      wr(a, 32'h0);
      rd(a, v);
      check(v == 0, $sformatf("0x%03h reads %08h after writing zero", a, v));
      wr(a, reg_reset(a, contexts));
    end
    wr(R_CONTROL, 32'h0000_0300);
    rd(R_CONTROL, v);
    check(v == 32'h0000_0300, $sformatf("CONTROL reads %08h after enabling servo and PLL loop", v));
    wr(R_CONTROL, 32'h0);
    rd(R_CONTROL, v);
    check(v == 32'h0, $sformatf("CONTROL reads %08h after writing zero", v));
    wr(R_INC_NOMINAL, 32'hE77B_4260);
    rd(R_INC_NOMINAL, v);
    check(v == 32'hE77B_4260, $sformatf("INC_NOMINAL reads %08h", v));
    wr(R_INC_NOMINAL, 32'hE77B_425F);

    say("CONTROL.SYNC_ARM is set by a one and reads the arm state");
    wr(R_CONTROL, 32'h0001_0000);
    rd(R_CONTROL, v);
    check(v[CTL_SYNC_ARM] == 1, $sformatf("CONTROL %08h after arming", v));
    wr(R_CONTROL, 32'h0);
    rd(R_CONTROL, v);
    check(v[CTL_SYNC_ARM] == 1, $sformatf("CONTROL %08h after writing zero to an armed SYNC_ARM", v));

    say("option write and STATUS");
    wr(R_CONTROL, 32'h1);
    rd(R_STATUS, v);
    check(v[ST_SWITCH_BUSY] == 1, $sformatf("STATUS %08h right after the option write", v));
    begin
      real took;
      wait_switch_done(5000.0, took);
    end
    rd(R_STATUS, v);
    rd(R_CONTROL, v2);
    check(v[ST_OPTION_ACTIVE] == 1 && v2[CTL_OPTION] == 1, $sformatf("STATUS %08h CONTROL %08h after the switch", v, v2));
    wr(R_CONTROL, 32'h0);
    begin
      real took;
      wait_switch_done(5000.0, took);
    end

    say("read-only registers refuse writes");
    foreach (addrs[i]) begin
      a = addrs[i];
      if (reg_kind(a, contexts) != REG_RO) continue;
      rd(a, v);
      csr_raw(1, a, 32'hFFFF_FFFF, v2, err, lost);
      check(err && v2 == 0, $sformatf("write to read-only 0x%03h gives err %0d data %08h", a, err, v2));
      if (!reg_live(a)) begin
        rd(a, v2);
        check(v2 == v, $sformatf("read-only 0x%03h moved from %08h to %08h on a write", a, v, v2));
      end
    end

    say("unmapped and misaligned addresses");
    wr(R_SYNC_BFN, 32'h123);
    bad = '{12'h001, 12'h002, 12'h003, 12'h00D, 12'h00E, 12'h00F, 12'h054, 12'h058, 12'h05C, 12'h074,
            12'h078, 12'h07C, 12'h088, 12'h0FC, 12'h100, 12'h3FC, 12'h405, 12'h418, 12'h41C, 12'h430,
            12'h43C, 12'h42F, 12'hFFC};
    bad.push_back(ctx_reg(contexts, C_CONTROL));
    bad.push_back(ctx_reg(contexts, C_MESSAGES));
    foreach (bad[i]) begin
      csr_raw(0, bad[i], 0, v, err, lost);
      check(err && v == 0, $sformatf("read of 0x%03h gives err %0d data %08h", bad[i], err, v));
      csr_raw(1, bad[i], 32'h0000_0FFF, v, err, lost);
      check(err && v == 0, $sformatf("write to 0x%03h gives err %0d data %08h", bad[i], err, v));
    end
    rd(R_SYNC_BFN, v);
    check(v == 32'h123, $sformatf("SYNC_BFN reads %08h after misaligned writes next to it", v));
    rd(ctx_reg(0, C_CONTROL), v);
    check(v == 0, $sformatf("CTX_CONTROL 0 reads %08h after misaligned writes next to it", v));

    say("counters count, wrap-free, and clear on any write");
    repeat (5) tx_queue[0].push_back(unknown_frame(16'h0F0F));
    repeat (3) tx_queue[1].push_back(unknown_frame(16'h0F0E));
    eth_drain(0);
    eth_drain(1);
    #(200.0);
    check_port_counters(0);
    check_port_counters(1);
    csr_raw(1, port_reg(0, R_RX_UNKNOWN), 32'h1234_5678, v, err, lost);
    check(!err, "write to a counter answered with csr_err");
    model.rx_unknown[0] = 0;
    check_port_counters(0);
    check_port_counters(1);

    say("counter clear while frames end, swept over a frame period");
    begin
      real t_req, t_ack;
      int after_ack, after_req;
      streaming = 1;
      fork
        while (streaming) begin
          if (tx_queue[0].size() < 2) tx_queue[0].push_back(unknown_frame(16'h0F0D));
          eth_edge(0);
        end
      join_none
      for (int k = 0; k < 14; k++) begin
        #(50.0 + 1.93 * k);
        tx_eop_at[0].delete();
        t_req = $realtime;
        csr_raw(1, port_reg(0, R_RX_FRAMES), 0, v, err, lost);
        t_ack = $realtime;
        #(300.0);
        rd(port_reg(0, R_RX_FRAMES), v);
        after_ack = 0;
        after_req = 0;
        foreach (tx_eop_at[0][i]) begin
          if (tx_eop_at[0][i] > t_ack && tx_eop_at[0][i] < $realtime - 140.0) after_ack++;
          if (tx_eop_at[0][i] > t_req - 40.0 && tx_eop_at[0][i] < $realtime - 60.0) after_req++;
        end
        check(v >= after_ack && v <= after_req + 3,
              $sformatf("RX_FRAMES %0d after a clear, %0d to %0d frames ended after it", v, after_ack, after_req + 3));
      end
      streaming = 0;
      eth_drain(0);
    end

    say("back-to-back transfers");
    begin
      logic [31:0] values [$];
      for (int c = 0; c < contexts; c++) begin
        values.push_back($urandom() & 32'hFFFF);
        wr(ctx_reg(c, C_START), values[c]);
      end
      for (int c = 0; c < contexts; c++) begin
        rd(ctx_reg(c, C_START), v);
        check(v == values[c], $sformatf("CTX_START %0d reads %08h, written %08h", c, v, values[c]));
      end
    end

    say("requests while the core is in reset");
    set_reset("core", 0);
    #(20.0);
    csr_raw(0, R_ID, 0, v, err, lost);
    check(err && v == 0, $sformatf("read of ID in core reset gives err %0d data %08h", err, v));
    csr_raw(1, R_SYNC_BFN, 32'h456, v, err, lost);
    check(err && v == 0, $sformatf("write in core reset gives err %0d data %08h", err, v));
    #(40.0);
    set_reset("core", 1);
    #(30.0);
    rd(R_SYNC_BFN, v);
    check(v == 0, $sformatf("SYNC_BFN reads %08h after the core reset", v));
    rd(R_ID, v);
    check(v == reg_reset(R_ID, contexts), $sformatf("ID reads %08h after the core reset", v));
  endtask

  // traffic of two containers a lane, for the tests that disturb it
  task automatic light_plan(int frames, int first_seq = 0);
    for (int l = 0; l < 2; l++) begin
      plan_add(2 * l, l, 0, 60, 30, 6, first_seq + 1000 * l, 6.0 + l);
      plan_add(2 * l + 1, l, 90, 40, 20, 6, first_seq + 1000 * l + 500, 6.5 + l);
    end
    plan_start(frames);
    start_streams();
  endtask

  // errors
  task automatic test_errors();
    stream st [4];
    eth_frame f;
    int k;
    int bad_before;
    logic [31:0] v;
    plan_add(0, 0, 0, 46, 92, 4, 200, 10.0);
    plan_add(1, 0, 46, 40, 20, 6, 300, 6.0);
    plan_add(2, 1, 0, 60, 30, 6, 400, 6.0);
    plan_add(3, 1, 60, 60, 30, 6, 500, 6.5);
    plan_start(80);
    for (int c = 0; c < 4; c++) st[c] = find_stream(c);
    st[0].vlan = 1;
    st[3].count = 24;
    start_streams();
    wait_bf(real'(model.current[0].air) + 4.0);

    say("case DR5 bad 1500-byte IQ frame ahead of its good copy");
    k = st[0].next + 1;
    f = stream_frame(st[0], k, 7);
    f.err = 1;
    f.seq_id = 16'(st[0].session.start_seq + k);
    begin
      byte unsigned bytes[$];
      f.build(bytes);
      say($sformatf("bad frame of %0d bytes for context 0 SEQ_ID %0d", bytes.size(), f.seq_id));
    end
    st[0].inject[k] = f;
    wait_bf(due_bf(st[0], k + 1) + 0.5);
    eth_drain(0);
    #(300.0);
    check_port_counters(0, 0, 2);
    check_ctx_state(0);

    say("case R2 bad FCS with SEQ_ID pointing at a committed slot waiting to play");
    k = st[1].next + 1;
    f = stream_frame(st[1], k - 1, 9);
    f.seq_id = 16'(st[1].session.start_seq + k - 1);
    f.err = 1;
    st[1].inject[k] = f;
    wait_bf(due_bf(st[1], k) + 0.5);
    eth_drain(0);
    #(300.0);
    check_port_counters(0, 0, 2);
    check_ctx_state(1);

    say("unknown eAxC");
    tx_queue[1].push_back(unknown_frame(16'h0BAD));
    eth_drain(1);
    #(300.0);
    check_port_counters(1, 0, 2);

    say("wrong EtherType, plain and behind a VLAN tag");
    f = iq_frame(16'h1000, 0, 1, 1);
    f.ethertype = 16'h0800;
    tx_queue[0].push_back(f);
    f = iq_frame(16'h1000, 0, 1, 1, 1);
    f.ethertype = 16'h88F7;
    tx_queue[1].push_back(f);
    eth_drain(0);
    eth_drain(1);
    #(300.0);
    check_port_counters(0, 0, 2);
    check_port_counters(1, 0, 2);

    say("bad eCPRI revision, concatenation bit, message type 2");
    f = iq_frame(st[2].session.eaxc, 0, 30, 1);
    f.revision = 4'd2;
    tx_queue[1].push_back(f);
    f = iq_frame(st[2].session.eaxc, 0, 30, 1);
    f.concat = 1;
    tx_queue[1].push_back(f);
    f = iq_frame(st[2].session.eaxc, 0, 30, 1);
    f.msg_type = 8'd2;
    tx_queue[1].push_back(f);
    eth_drain(1);
    #(300.0);
    check_port_counters(1, 0, 2);

    say("payload size not matching MSG_LEN");
    f = iq_frame(st[2].session.eaxc, st[2].session.start_seq + st[2].next + 3, 29, 1);
    tx_queue[1].push_back(f);
    eth_drain(1);
    #(300.0);
    check_port_counters(1, 0, 2);
    say("frame shorter than its payload size");
    f = stream_frame(st[2], st[2].next + 3, 3);
    f.cut = 64;
    tx_queue[1].push_back(f);
    eth_drain(1);
    #(300.0);
    check_port_counters(1, 0, 2);
    say("delay message with a payload size of 12");
    f = new();
    f.msg_type = 8'd5;
    f.payload_size = 12;
    tx_queue[1].push_back(f);
    eth_drain(1);
    #(300.0);
    check_port_counters(1, 0, 2);
    say("frame of a single word, sop and eop together");
    f = iq_frame(16'h0BAD, 0, 1, 1);
    f.cut = 54;
    tx_queue[0].push_back(f);
    eth_drain(0);
    #(300.0);
    check_port_counters(0, 0, 2);

    say("underrun: context 2 misses a message");
    k = st[2].next + 2;
    st[2].skip[k] = 1;
    wait_bf(real'(st[2].session.air) + real'((k + 1) * st[2].session.per_msg) / real'(st[2].session.length) + 1.0);
    say($sformatf("context 2 underruns %0d, sequence errors %0d in the model", st[2].session.underruns, st[2].session.seq_errors));

    say("overruns on context 3: duplicate, too far ahead, late");
    while (!st[3].done) #(BF_NS);
    k = st[3].count;
    tx_queue[1].push_back(stream_frame(st[3], k - 1, 5));
    tx_queue[1].push_back(stream_frame(st[3], k - 1 + st[3].session.slots + 2, 5));
    wait_bf(real'(st[3].session.air) + real'(k * st[3].session.per_msg) / real'(st[3].session.length) + 0.8);
    tx_queue[1].push_back(stream_frame(st[3], k, 5));
    eth_drain(1);
    wait_bf(bf_now() + 1.0);
    say($sformatf("context 3 overruns %0d, underruns %0d in the model", st[3].session.overruns, st[3].session.underruns));
    plan_finish();
    two_port_ends();
    shared_eaxc();
  endtask

  // Port 0 repeats a committed message while port 1 brings a new one. Port 1 starts 1.24 ns
  // behind port 0, so the two end records reach the core in order and often in consecutive
  // cycles, where the second end must see the expected SEQ_ID that the first one set.
  task automatic two_port_ends();
    int ctx = 5;
    int eaxc = 16'h0E51;
    int seq = 9000;
    int base;
    longint air;
    ctx_session s;
    say($sformatf("case duplicate on port 0 and a new message on port 1 for context %0d, ending together", ctx));

    // enable the context on lane 0, with an air time past the end of the case
    base = region_next;
    region_next = (region_next + 8) % POOL_WORDS;
    ctx_prepare(ctx, base, 1, 8, seq, 0, 4);
    air = longint'($ceil(bf_now())) + 40;
    ctx_arm(ctx, 0, eaxc, base, 1, 8, seq, air, 0, 4, s);

    // commit the first message, which port 0 then repeats
    tx_queue[0].push_back(iq_frame(eaxc, seq, 1, msg_seed(s.uid, 0, 0)));
    eth_drain(0);
    #(100.0);

    // release both senders just after an eth_rx_clk1 edge, so that port 0 starts first
    for (int k = 1; k < 6; k++) begin
      tx_hold[0] = 1;
      tx_hold[1] = 1;
      tx_queue[0].push_back(iq_frame(eaxc, seq, 1, msg_seed(s.uid, 0, k)));
      tx_queue[1].push_back(iq_frame(eaxc, seq + k, 1, msg_seed(s.uid, k, 0)));
      @(negedge eth_rx_clk1);
      #(0.1);
      tx_hold[0] = 0;
      tx_hold[1] = 0;
      eth_drain(0);
      eth_drain(1);
      #(100.0 + 7.3 * k);
    end
    say($sformatf("context %0d in the model: %0d messages, %0d sequence errors, %0d overruns",
                  ctx, s.messages, s.seq_errors, s.overruns));
    check(s.messages == 6 && s.seq_errors == 4 && s.overruns == 5,
          $sformatf("model of context %0d does not see 5 duplicates and 5 new messages", ctx));

    // close the context before it plays, then check its counters
    check(bf_now() < real'(air) - 2.0, $sformatf("two-port case ran to frame %0.2f, air time %0d", bf_now(), air));
    ctx_disable(ctx);
    check_ctx_counters(ctx);
    check_port_counters(0);
    check_port_counters(1);
  endtask

  // enabled contexts sharing one eAxC: the lowest number takes each message
  task automatic shared_eaxc();
    int lo = 4;
    int hi = contexts - 1;
    int eaxc = 16'h0E2C;
    int seq = 3000;
    int base [2];
    longint air;
    ctx_session s_lo;
    ctx_session s_hi;
    logic [31:0] v_lo;
    logic [31:0] v_hi;
    int all_base [];
    ctx_session s_all [];
    logic [31:0] v;
    string counts;
    say($sformatf("case shared eAxC %04h on contexts %0d and %0d", eaxc, lo, hi));

    // prepare both on lane 1 with the same start sequence ID
    for (int i = 0; i < 2; i++) begin
      base[i] = region_next;
      region_next = (region_next + 5 * 4) % POOL_WORDS;
    end
    ctx_prepare(lo, base[0], 5, 4, seq, 120, 20);
    ctx_prepare(hi, base[1], 5, 4, seq, 150, 20);

    // enable both, the higher one playing well after the lower one
    air = longint'($ceil(bf_now())) + 5;
    ctx_arm(lo, 1, eaxc, base[0], 5, 4, seq, air, 120, 20, s_lo);
    ctx_arm(hi, 1, eaxc, base[1], 5, 4, seq, air + 16, 150, 20, s_hi);
    say($sformatf("contexts %0d and %0d enabled, air time frames %0d and %0d", lo, hi, air, air + 16));

    // send three messages with the shared PC_ID
    for (int i = 0; i < 3; i++)
      tx_queue[1].push_back(iq_frame(eaxc, seq + i, 5, msg_seed(s_lo.uid, i, 0), 1));
    eth_drain(1);
    check(bf_now() < real'(air) - 1.5, $sformatf("shared eAxC messages sent late, frame %0.2f", bf_now()));

    // let the lower context play them, then read both counters
    wait_bf(real'(air) + 3.5);
    rd(ctx_reg(lo, C_MESSAGES), v_lo);
    rd(ctx_reg(hi, C_MESSAGES), v_hi);
    say($sformatf("CNT_MESSAGES %0d on context %0d, %0d on context %0d", v_lo, lo, v_hi, hi));
    check(v_lo == 3, $sformatf("context %0d CNT_MESSAGES is %0d after 3 shared messages", lo, v_lo));
    check(v_hi == 0, $sformatf("context %0d CNT_MESSAGES is %0d while context %0d is enabled", hi, v_hi, lo));

    // disable the lower one, and the next message goes to the higher one
    ctx_disable(lo);
    say($sformatf("shared eAxC message with context %0d disabled", lo));
    tx_queue[1].push_back(iq_frame(eaxc, seq, 5, msg_seed(s_hi.uid, 0, 0), 1));
    eth_drain(1);
    #(300.0);
    rd(ctx_reg(lo, C_MESSAGES), v_lo);
    rd(ctx_reg(hi, C_MESSAGES), v_hi);
    say($sformatf("CNT_MESSAGES %0d on context %0d, %0d on context %0d", v_lo, lo, v_hi, hi));
    check(v_lo == 3, $sformatf("context %0d CNT_MESSAGES is %0d after its disable", lo, v_lo));
    check(v_hi == 1, $sformatf("context %0d CNT_MESSAGES is %0d after 1 message of its own", hi, v_hi));

    // let the higher one play its message, then close both
    wait_bf(real'(air) + 16.0 + 1.5);
    ctx_disable(hi);
    check_ctx_counters(lo);
    check_ctx_counters(hi);
    check_port_counters(1);

    // all contexts on one eAxC
    say($sformatf("case shared eAxC %04h on all %0d contexts", eaxc, contexts));
    seq = 3100;
    all_base = new[contexts];
    s_all = new[contexts];

    // clear what the earlier cases counted
    for (int c = 0; c < contexts; c++) clear_ctx_counters(c);

    // prepare each with two 1-word slots and a 4-sample container of its own
    for (int c = 0; c < contexts; c++) begin
      all_base[c] = region_next;
      region_next = (region_next + 2) % POOL_WORDS;
      ctx_prepare(c, all_base[c], 1, 2, seq, 8 * (c / 2), 4);
    end

    // enable all, air time well past the checks so that none plays
    air = longint'($ceil(bf_now())) + 40;
    for (int c = 0; c < contexts; c++)
      ctx_arm(c, c % 2, eaxc, all_base[c], 1, 2, seq, air, 8 * (c / 2), 4, s_all[c]);
    say($sformatf("all %0d contexts enabled on eAxC %04h, air time frame %0d", contexts, eaxc, air));

    // send two messages, then only context 0 may count them
    for (int i = 0; i < 2; i++)
      tx_queue[1].push_back(iq_frame(eaxc, seq + i, 1, msg_seed(s_all[0].uid, i, 0), 1));
    eth_drain(1);
    #(300.0);
    counts = "";
    for (int c = 0; c < contexts; c++) begin
      rd(ctx_reg(c, C_MESSAGES), v);
      counts = {counts, $sformatf(" %0d", v)};
      check(v == (c == 0 ? 2 : 0), $sformatf("context %0d CNT_MESSAGES is %0d after 2 messages for all", c, v));
    end
    say({"all contexts: CNT_MESSAGES after 2 shared messages:", counts});

    // disable context 0, and the next message goes to context 1 only
    ctx_disable(0);
    say("all contexts: shared eAxC message with context 0 disabled");
    tx_queue[1].push_back(iq_frame(eaxc, seq, 1, msg_seed(s_all[1].uid, 0, 0), 1));
    eth_drain(1);
    #(300.0);
    counts = "";
    for (int c = 0; c < contexts; c++) begin
      rd(ctx_reg(c, C_MESSAGES), v);
      counts = {counts, $sformatf(" %0d", v)};
      check(v == (c == 0 ? 2 : c == 1 ? 1 : 0),
            $sformatf("context %0d CNT_MESSAGES is %0d with context 0 disabled", c, v));
    end
    say({"all contexts: CNT_MESSAGES after 1 more:", counts});

    // close the rest before any plays, then check all against the model
    check(bf_now() < real'(air) - 2.0, $sformatf("all-context step ran to frame %0.2f, air time %0d", bf_now(), air));
    for (int c = 1; c < contexts; c++) ctx_disable(c);
    for (int c = 0; c < contexts; c++) check_ctx_counters(c);
    check_port_counters(1);
  endtask

  // resets alone
  logic [31:0] fork_rdata;
  bit          fork_err;
  bit          fork_lost;

  // A frame sent in the first cycles after a reset is received whole or not at all. Settle it from
  // RX_FRAMES, then check that its other counts went the same way.
  task automatic settle_open_frame(int port);
    eth_frame    f = open_frame[port];
    rx_handle    h = open_handle[port];
    logic [31:0] frames;
    logic [31:0] v;
    bit          received;
    string       outcome;
    #(200.0);
    rd(port_reg(port, R_RX_FRAMES), frames);
    received = (frames == model.rx_frames[port] + 1);
    if (!received && frames != model.rx_frames[port])
      fail($sformatf("port %0d RX_FRAMES %0d, model %0d without the open frame", port, frames, model.rx_frames[port]));
    if (received) void'(model.rx_end(port, f, h, open_end[port]));
    else if (h.placed) h.session.forget(h.index);
    outcome = received ? "counted in RX_FRAMES" : "not counted in RX_FRAMES";
    say({"the frame was ", outcome});
    if (h.placed) begin
      rd(ctx_reg(h.session.ctx, C_MESSAGES), v);
      check_count($sformatf("context %0d CNT_MESSAGES after a frame %s", h.session.ctx, outcome), v, h.session.messages);
    end else begin
      rd(port_reg(port, R_RX_UNKNOWN), v);
      check_count($sformatf("port %0d RX_UNKNOWN after a frame %s", port, outcome), v, model.rx_unknown[port]);
    end
  endtask

  task automatic eth_reset_mid_frame(int port);
    string name = port ? "eth1" : "eth0";
    eth_frame f;
    tx_resend[port] = null;
    while (!(tx_busy[port] && tx_queue[port].size() == 0)) eth_edge(port);
    #(40.0 + 2.56 * $urandom_range(0, 8));
    tx_hold[port] = 1;
    say($sformatf("reset %s mid-frame", name));
    set_reset(name, 0);
    #(RESET_NS);
    while (tx_busy[port]) eth_edge(port);
    eth_edge(port);
    set_reset(name, 1);
    f = tx_resend[port];
    if (f == null) begin
      fail($sformatf("no frame was cut by the %s reset", name));
      f = unknown_frame(16'h0F0C);
    end
    say("frame in the first cycle after the reset");
    tx_open[port] = 1;
    send_frame(port, f, 1);
    settle_open_frame(port);
    say("the frames that follow must be received");
    tx_hold[port] = 0;
  endtask

  // A delay message whose first word is sampled at the given edge after a port reset is either
  // ignored whole or received with its arrival stamp, and from the fourth edge on it is received.
  task automatic eth_reset_delay(int port, int edge_index, longint measured);
    string       name = port ? "eth1" : "eth0";
    logic [31:0] samples;
    logic [31:0] outliers;
    logic [31:0] frames;
    logic [31:0] v;
    eth_frame    f;
    longint      delay;
    int          got_frames;
    int          got_samples;
    int          got_outliers;
    rd(R_SERVO_SAMPLES, samples);
    rd(R_SERVO_OUTLIERS, outliers);
    rd(port_reg(port, R_RX_FRAMES), frames);

    // reset the quiet port
    tx_hold[port] = 1;
    while (tx_busy[port]) eth_edge(port);
    set_reset(name, 0);
    #(RESET_NS + real'($urandom_range(0, 50)));
    eth_edge(port);
    set_reset(name, 1);

    // first word at the chosen edge, with the stamp estimate of send_dm
    repeat (edge_index - 1) eth_edge(port);
    f = dm_frame(500, time_ns_now() + longint'(ETH_NS));
    tx_open[port] = 1;
    send_frame(port, f, 1);
    tx_hold[port] = 0;
    #(300.0);

    // outcome at the counters
    rd(port_reg(port, R_RX_FRAMES), v);
    got_frames = int'(v - frames);
    rd(R_SERVO_SAMPLES, v);
    got_samples = int'(v - samples);
    rd(R_SERVO_OUTLIERS, v);
    got_outliers = int'(v - outliers);
    rd(R_SERVO_DELAY, v);
    delay = longint'($signed(v));
    say($sformatf("%s delay message at edge %0d: %0d frame, %0d sample, %0d outlier, SERVO_DELAY %0d",
                  name, edge_index, got_frames, got_samples, got_outliers, delay));
    check(got_outliers == 0 && got_samples == got_frames && (got_frames == 1 || (got_frames == 0 && edge_index <= 3)),
          $sformatf("%s delay message at edge %0d after the reset: RX_FRAMES +%0d, SERVO_SAMPLES +%0d, SERVO_OUTLIERS +%0d",
                    name, edge_index, got_frames, got_samples, got_outliers));
    if (got_samples == 1)
      check(delay >= measured - 6 && delay <= measured + 6,
            $sformatf("%s delay message at edge %0d after the reset measured %0d ns, %0d before the reset",
                      name, edge_index, delay, measured));
    if (got_frames == 1) begin
      void'(model.rx_end(port, f, open_handle[port], open_end[port]));
      dm_sample(f);
    end
  endtask

  task automatic lane_reset_alone(int lane);
    string name = lane ? "lane1" : "lane0";
    longint phase_before;
    longint restart_before;
    longint other_frames;
    longint release_cycle;
    bf_log_t entry;
    wait_bf(bf_now() + 0.37 + 0.1 * $urandom_range(0, 5));
    phase_before = phase_last[lane];
    restart_before = restarts[lane];
    other_frames = mon_frames[1 - lane];
    set_reset(name, 0);
    #(RESET_NS);
    set_reset(name, 1);
    release_cycle = core_cycles;
    wait_lane_frames(lane, 3, 3000.0);
    check(restarts[lane] == restart_before + 1, $sformatf("%s restarted %0d times", name, restarts[lane] - restart_before));
    foreach (bf_log[lane][i]) if (bf_log[lane][i].cycle > release_cycle && bf_log[lane][i].after_stop) entry = bf_log[lane][i];
    check(entry.cycle - release_cycle < 2 * CORE_PER_BF + 100,
          $sformatf("%s restarted %0d core cycles after its reset", name, entry.cycle - release_cycle));
    check(phase_last[lane] - phase_before <= 4 && phase_before - phase_last[lane] <= 4,
          $sformatf("%s frame start moved by %0d core cycles across its reset", name, phase_last[lane] - phase_before));
    check(mon_frames[1 - lane] > other_frames + 2, "the other lane stalled");
    say($sformatf("%s back, latency moved %0d core cycles", name, phase_last[lane] - phase_before));
  endtask

  task automatic test_resets_alone();
    logic [31:0] v;
    bit err, lost;
    light_plan(150);
    wait_bf(real'(model.current[0].air) + 3.0);

    eth_reset_mid_frame(0);
    wait_bf(bf_now() + 6.0);
    eth_reset_mid_frame(1);
    wait_bf(bf_now() + 6.0);

    say("reset lane0");
    lane_reset_alone(0);
    say("reset lane1");
    lane_reset_alone(1);

    say("reset cfg in the middle of a write");
    rd(R_SYNC_BFN, v);
    fork
      wr(R_SYNC_BFN, 32'h321);
    join_none
    @(posedge csr_req);
    repeat (4) @(posedge cfg_clk);
    #(1.3);
    set_reset("cfg", 0);
    #(RESET_NS / 2);
    check(csr_ack !== 1'b1, "csr_ack high while the register port is in reset");
    #(RESET_NS / 2);
    @(negedge cfg_clk);
    set_reset("cfg", 1);
    csr_raw(0, R_SYNC_BFN, 0, v, err, lost, 1);
    check(!err && !lost && (v == 32'h321 || v == 32'h0),
          $sformatf("read in the first cycle after the cfg reset gives err %0d data %08h", err, v));
    rd(R_ID, v);
    check(v == reg_reset(R_ID, contexts), $sformatf("ID reads %08h after the cfg reset", v));
    wait_bf(bf_now() + 4.0);

    say("end the traffic before the core reset");
    foreach (streams[i]) streams[i].stop = 1;
    wait_streams();
    plan_finish();

    say("servo locked at 500 ns, then delay messages in the first cycles after a port reset");
    begin
      longint measured;
      write_control(32'h100);
      send_dm(0, 500);
      send_dm(1, 500);
      #(300.0);
      rd(R_STATUS, v);
      check(v[ST_SERVO_LOCKED], $sformatf("STATUS %08h, servo not locked", v));
      rd(R_SERVO_DELAY, v);
      measured = longint'($signed(v));
      for (int k = 2; k <= 5; k++) eth_reset_delay(0, k, measured);
      for (int k = 3; k <= 4; k++) eth_reset_delay(1, k, measured);
      write_control(32'h0);
    end

    say("reset core with a long frame crossing it on port 0");
    clear_port_counters(0);
    clear_port_counters(1);
    begin
      eth_frame f = iq_frame(16'h0F01, 0, 92, 3);
      tx_count_off[0] = 1;
      tx_queue[0].push_back(f);
      while (!tx_busy[0]) eth_edge(0);
      #(30.0);
      set_reset("core", 0);
      #(RESET_NS);
      tx_hold[1] = 1;
      eth_drain(1);
      eth_edge(1);
      set_reset("core", 1);
      fork
        csr_raw(0, R_ID, 0, fork_rdata, fork_err, fork_lost, 1);
      join_none
      say("frame on port 1 and register read in the first cycle after the core reset");
      tx_open[1] = 1;
      send_frame(1, unknown_frame(16'h0F02), 1);
      say("a second frame on port 1 right behind it");
      send_frame(1, unknown_frame(16'h0F03));
      while (csr_busy) @(negedge cfg_clk);
      check(!fork_lost && (fork_err ? fork_rdata == 0 : fork_rdata == reg_reset(R_ID, contexts)),
            $sformatf("ID read in the first cycle after the core reset gives err %0d data %08h", fork_err, fork_rdata));
      if (fork_err) say("the first read was refused");
      else say("the first read was served");
      rd(R_ID, v);
      check(v == reg_reset(R_ID, contexts), $sformatf("ID reads %08h seven cycles after the core reset", v));
      settle_open_frame(1);
      tx_hold[1] = 0;
      eth_drain(0);
      tx_count_off[0] = 0;
    end
    #(400.0);
    rd(port_reg(0, R_RX_FRAMES), v);
    check(v <= 1, $sformatf("port 0 RX_FRAMES %0d after the frame that crossed the core reset", v));
    model.rx_frames[0] = v;
    rd(port_reg(0, R_RX_UNKNOWN), v);
    check(v == 0, $sformatf("port 0 RX_UNKNOWN %0d after the frame that crossed the core reset", v));
    model.rx_unknown[0] = 0;
    check_port_counters(1);
    say("registers after the core reset");
    foreach (model.current[c]) begin
      rd(ctx_reg(c, C_CONTROL), v);
      check(v == 0, $sformatf("CTX_CONTROL %0d reads %08h after the core reset", c, v));
      rd(ctx_reg(c, C_MESSAGES), v);
      check(v == 0, $sformatf("CNT_MESSAGES %0d reads %08h after the core reset", c, v));
    end
    rd(R_TIME_NS, v);
    check(v < longint'(real'(core_cycles - timer_zero_cycle) * INC_NS) + 50,
          $sformatf("TIME_NS %0d after the core reset, %0d ns since", v, time_ns_now()));
    wait_lane_frames(0, 3, 3000.0);
    wait_lane_frames(1, 3, 3000.0);
    say("traffic after the core reset");
    light_plan(30, 40000);
    plan_finish();
  endtask

  // resets together and at random
  bit  chaos;

  // A refusal is allowed when the core was in reset during the transfer or had left it six or fewer
  // cfg_clk cycles before the request.
  task automatic chaos_reader();
    logic [31:0] v;
    bit err, lost;
    int asserts;
    bit core_low;
    while (chaos) begin
      asserts = core_asserts;
      core_low = !rst_core_n;
      csr_raw(0, R_ID, 0, v, err, lost);
      if (lost) continue;
      if (err) begin
        if (!(core_low || core_asserts != asserts || csr_req_cycle < core_ready_cycle))
          fail($sformatf("ID read answered with csr_err %0d cfg_clk cycles after the core reset",
                         csr_req_cycle - core_ready_cycle + 7));
        if (v != 0) fail($sformatf("refused ID read gives data %08h", v));
      end else if (v != reg_reset(R_ID, contexts)) begin
        fail($sformatf("ID reads %08h during the reset run", v));
      end
    end
  endtask

  task automatic chaos_noise(int port);
    eth_frame f;
    while (chaos) begin
      if (tx_queue[port].size() < 2) begin
        f = unknown_frame(16'h0E00 + port);
        f.msg_len = $urandom_range(1, 40);
        f.gaps = $urandom_range(0, 1);
        tx_queue[port].push_back(f);
      end
      eth_edge(port);
    end
  endtask

  task automatic test_resets_together();
    string names [6] = '{"cfg", "core", "eth0", "eth1", "lane0", "lane1"};
    real length;
    int offset;
    light_plan(20);
    wait_bf(real'(model.current[0].air) + 4.0);

    say("all six resets together");
    foreach (streams[i]) streams[i].stop = 1;
    for (int i = 0; i < 6; i++) set_reset(names[i], 0);
    #(RESET_NS);
    for (int i = 0; i < 6; i++) set_reset(names[i], 1);
    eth_drain(0);
    eth_drain(1);
    plan.delete();
    wait_lane_frames(0, 3, 3000.0);
    wait_lane_frames(1, 3, 3000.0);
    light_plan(25, 2000);
    plan_finish();

    say("each reset alone at random points of the transfers");
    chaos = 1;
    tx_guard = '{0, 0};
    fork
      chaos_reader();
      chaos_noise(0);
      chaos_noise(1);
    join_none
    for (int k = 0; k < 48; k++) begin
      int which = (k < 24) ? k % 2 : 2 + (k % 4);
      length = RESET_NS + real'($urandom_range(0, 150));
      offset = (k / 2) % 12;
      if (which <= 1) begin
        @(posedge csr_req);
        repeat (offset) @(posedge cfg_clk);
      end else if (which <= 3) begin
        while (!tx_busy[which - 2]) eth_edge(which - 2);
        repeat ($urandom_range(1, 12)) eth_edge(which - 2);
      end
      #(real'($urandom_range(0, 999)) / 100.0);
      set_reset(names[which], 0);
      #(length);
      set_reset(names[which], 1);
      #(real'($urandom_range(150, 500)));
    end
    chaos = 0;
    tx_guard = '{1, 1};
    while (csr_busy) @(negedge cfg_clk);
    eth_drain(0);
    eth_drain(1);
    #(1000.0);
    say("traffic after the reset run");
    for (int p = 0; p < 2; p++) clear_port_counters(p);
    for (int c = 0; c < 4; c++) clear_ctx_counters(c);
    model.servo = new();
    wait_lane_frames(0, 2, 3000.0);
    wait_lane_frames(1, 2, 3000.0);
    light_plan(40, 5000);
    plan_finish();
  endtask

  // delay servo and PLL loop
  task automatic test_servo();
    logic [31:0] v;
    logic [31:0] word;
    longint d0;
    longint delay;
    longint trim_tol;
    longint updates;
    int fill;
    int fill_lo;
    int fill_hi;
    int target;

    say("delay messages with the servo off are not counted");
    send_dm(0, 0);
    send_dm(1, 10);
    #(300.0);
    rd(R_SERVO_SAMPLES, v);
    check(v == 0, $sformatf("SERVO_SAMPLES %0d with the servo off", v));

    say("servo on, first sample sets the reference");
    wr(R_SERVO_GAINS, 32'h0003_0402);
    model.servo.kp_shift = 2;
    model.servo.ki_shift = 4;
    model.servo.est_shift = 3;
    write_control(32'h100);
    send_dm(0, 0);
    #(300.0);
    rd(R_SERVO_DELAY, v);
    d0 = longint'($signed(v));
    say($sformatf("reference delay %0d ns as the block measured it", d0));

    say("steady delay with a drift of 3 ns a sample and outliers");
    for (int k = 1; k <= 24; k++) begin
      longint target = 3 * k;
      if (k == 6) target = 4000;
      if (k == 13) target = -4000;
      if (k == 19) target = 2500;
      send_dm(k % 2, target, 0, 0, (k == 10) ? 8'd2 : (k % 3 == 0 ? 8'd1 : 8'd0));
      #(100.0);
    end
    say("compensation value of 100.5 ns");
    send_dm(0, 75, 100, 16'h8000);
    #(400.0);
    rd(R_SERVO_SAMPLES, v);
    check_count("SERVO_SAMPLES", v, model.servo.samples);
    rd(R_SERVO_OUTLIERS, v);
    check_count("SERVO_OUTLIERS", v, model.servo.outliers);
    rd(R_SERVO_DELAY, v);
    delay = longint'($signed(v)) - d0;
    check(delay >= model.servo.last_delay - 4 && delay <= model.servo.last_delay + 4,
          $sformatf("SERVO_DELAY %0d ns above the reference, model %0d", delay, model.servo.last_delay));
    rd(R_TRIM, v);
    trim_tol = 3 * (model.servo.samples + 2);
    say($sformatf("TRIM %0d, model %0d", $signed(v), model.servo.trim));
    check($signed(v) < 0, $sformatf("TRIM %0d is not negative for a delay above the reference", $signed(v)));
    check(longint'($signed(v)) >= model.servo.trim - trim_tol && longint'($signed(v)) <= model.servo.trim + trim_tol,
          $sformatf("TRIM %0d, model %0d", $signed(v), model.servo.trim));

    say("outlier window of 100 ns");
    wr(R_SERVO_WINDOW, 100);
    model.servo.window = 100;
    send_dm(0, model.servo.estimate + 160);
    send_dm(1, model.servo.estimate + 50);
    send_dm(0, model.servo.estimate - 160);
    #(400.0);
    rd(R_SERVO_SAMPLES, v);
    check_count("SERVO_SAMPLES", v, model.servo.samples);
    rd(R_SERVO_OUTLIERS, v);
    check_count("SERVO_OUTLIERS", v, model.servo.outliers);
    rd(R_TRIM, v);
    check($signed(v) < 0, $sformatf("TRIM %0d after the window samples", $signed(v)));

    say("a write of any value clears SERVO_SAMPLES and SERVO_OUTLIERS");
    wr(R_SERVO_SAMPLES, 32'h0000_0005);
    wr(R_SERVO_OUTLIERS, 32'hFFFF_FFFF);
    model.servo.samples = 0;
    model.servo.outliers = 0;
    rd(R_SERVO_SAMPLES, v);
    check_count("SERVO_SAMPLES after a write", v, 0);
    rd(R_SERVO_OUTLIERS, v);
    check_count("SERVO_OUTLIERS after a write", v, 0);
    send_dm(1, model.servo.estimate + 20);
    send_dm(0, model.servo.estimate + 400);
    #(400.0);
    rd(R_SERVO_SAMPLES, v);
    check_count("SERVO_SAMPLES after the clear", v, model.servo.samples);
    rd(R_SERVO_OUTLIERS, v);
    check_count("SERVO_OUTLIERS after the clear", v, model.servo.outliers);

    say("PLL loop off: the word follows PLL_NOMINAL");
    updates = pll_updates;
    wr(R_PLL_NOMINAL, 32'h8001_2345);
    #(100.0);
    check(pll_freq_word == 32'h8001_2345, $sformatf("pll_freq_word %08h after PLL_NOMINAL 80012345", pll_freq_word));
    rd(R_PLL_WORD, v);
    check(v == 32'h8001_2345, $sformatf("PLL_WORD %08h", v));
    check(pll_updates == updates + 1, $sformatf("%0d pll_freq_update pulses for one change", pll_updates - updates));
    wr(R_PLL_NOMINAL, 32'h8000_0000);

    say("PLL loop on, the first fill becomes the target");
    pll_follow = 1;
    fill_lo = 99;
    fill_hi = -1;
    repeat (4) begin
      rd(R_LANE_FILL, v);
      if (int'(v[4:0]) < fill_lo) fill_lo = int'(v[4:0]);
      if (int'(v[4:0]) > fill_hi) fill_hi = int'(v[4:0]);
    end
    wr(R_PLL_GAINS, {11'h0, 5'd31, 3'h0, 5'd0, 3'h0, 5'd21});
    write_control(32'h300);
    wait_bf(bf_now() + 3.0);
    rd(R_PLL_GAINS, v);
    target = int'(v[20:16]);
    say($sformatf("FILL_TARGET %0d, lane 0 fill %0d to %0d before the loop", target, fill_lo, fill_hi));
    check(v[12:0] == 13'h0015, $sformatf("PLL_GAINS %08h, gains written 0015", v));
    check(target >= fill_lo - 1 && target <= fill_hi + 1,
          $sformatf("FILL_TARGET %0d, lane 0 fill %0d to %0d", target, fill_lo, fill_hi));

    // PLL model off frequency in both directions
    for (int k = 0; k < 2; k++) begin
      int  sign = k ? 1 : -1;
      int  wrong = 0;
      int  off_target = 0;
      int  worst = 0;
      pll_offset_ppm = 1500.0 * real'(sign);
      say($sformatf("PLL model %0.0f ppm, the word must %s", pll_offset_ppm, k ? "fall" : "rise"));
      for (int n = 0; n < 50; n++) begin
        wait_bf(bf_now() + 1.0);
        rd(R_LANE_FILL, v);
        fill = int'(v[4:0]);
        word = pll_freq_word;
        if ((fill - target) * -sign > worst) worst = (fill - target) * -sign;
        if (fill >= target + 2 && word <= 32'h8000_0000) wrong++;
        if (fill <= target - 2 && word >= 32'h8000_0000) wrong++;
        if (fill != target) off_target++;
      end
      rd(R_PLL_WORD, v);
      say($sformatf("fill %0d from the target at most, PLL_WORD %08h", worst, v));
      check(wrong == 0, $sformatf("%0d samples with the word on the wrong side of PLL_NOMINAL", wrong));
      check(off_target != 0, "the fill never left the target");
      check(k ? v < 32'h8000_0000 : v > 32'h8000_0000,
            $sformatf("PLL_WORD %08h with the PLL model at %0.0f ppm", v, pll_offset_ppm));
      check(worst <= 5, $sformatf("fill %0d from the target with the loop on", worst));
    end
    pll_offset_ppm = 0.0;
    rd(R_PLL_GAINS, v);
    check(int'(v[20:16]) == target, $sformatf("FILL_TARGET %0d, was %0d", v[20:16], target));

    // The core sees lane 0 stop a few cycles after the reset, so the word is taken 50 ns in.
    say("lane 0 in reset for five basic frames: the PLL word holds");
    begin
      int changes = 0;
      real stop_at;
      set_reset("lane0", 0);
      #(50.0);
      word = pll_freq_word;
      stop_at = $realtime + 5.0 * BF_NS;
      while ($realtime < stop_at) begin
        @(posedge core_clk);
        if (pll_freq_word !== word) changes++;
      end
      set_reset("lane0", 1);
      check(changes == 0, $sformatf("pll_freq_word moved in %0d cycles while lane 0 was stopped", changes));
      say($sformatf("PLL word %08h held while lane 0 was stopped", word));
    end
    wait_lane_frames(0, 4, 4000.0);
    fill_lo = 99;
    fill_hi = -1;
    repeat (4) begin
      rd(R_LANE_FILL, v);
      if (int'(v[4:0]) < fill_lo) fill_lo = int'(v[4:0]);
      if (int'(v[4:0]) > fill_hi) fill_hi = int'(v[4:0]);
    end
    rd(R_PLL_GAINS, v);
    say($sformatf("FILL_TARGET %0d after lane 0 restarted, fill %0d to %0d", v[20:16], fill_lo, fill_hi));
    check(int'(v[20:16]) >= fill_lo - 1 && int'(v[20:16]) <= fill_hi + 1,
          $sformatf("FILL_TARGET %0d after the restart, lane 0 fill %0d to %0d", v[20:16], fill_lo, fill_hi));

    write_control(32'h100);
    #(100.0);
    check(pll_freq_word == 32'h8000_0000, $sformatf("pll_freq_word %08h with the loop off", pll_freq_word));
    check(pll_changes == pll_updates, $sformatf("%0d word changes, %0d update pulses", pll_changes, pll_updates));
    pll_follow = 0;

    // Errors of 1.5e9 and -1.9e9 ns with both shifts at 0 drive the trim to either limit. The
    // timer runs 0.2% off while a limit holds, so each phase stays within about a microsecond.
    say("delays of +1.5 s and -1.9 s: the trim stops at its limits");
    wr(R_SERVO_WINDOW, 32'hFFFF_FFFF);
    model.servo.window = 64'hFFFF_FFFF;
    wr(R_SERVO_GAINS, 32'h0003_0000);
    model.servo.kp_shift = 0;
    model.servo.ki_shift = 0;
    model.servo.est_shift = 3;
    repeat (2) send_dm(0, 64'sd1_500_000_000);
    #(200.0);
    rd(R_TRIM, v);
    say($sformatf("TRIM %0d, model %0d", $signed(v), model.servo.trim));
    check(model.servo.trim == -64'sd8388607, $sformatf("model trim %0d after two +1.5 s delays", model.servo.trim));
    check_count("TRIM after two +1.5 s delays", longint'($signed(v)), model.servo.trim);
    repeat (3) send_dm(1, -64'sd1_900_000_000);
    #(200.0);
    rd(R_TRIM, v);
    say($sformatf("TRIM %0d, model %0d", $signed(v), model.servo.trim));
    check(model.servo.trim == 64'sd8388607, $sformatf("model trim %0d after three -1.9 s delays", model.servo.trim));
    check_count("TRIM after three -1.9 s delays", longint'($signed(v)), model.servo.trim);
    rd(R_SERVO_SAMPLES, v);
    check_count("SERVO_SAMPLES after the limit samples", v, model.servo.samples);
    rd(R_SERVO_OUTLIERS, v);
    check_count("SERVO_OUTLIERS after the limit samples", v, model.servo.outliers);

    // With KP_SHIFT 31 and KI_SHIFT 0 the trim is minus the sum of the
    // samples' errors, which a lost or mixed message moves.
    say("delay messages on both ports at offsets of 0 to 6 Ethernet cycles, then 10 back to back on each");
    write_control(32'h0);
    wr(R_SERVO_GAINS, 32'h0003_001F);
    model.servo.kp_shift = 31;
    write_control(32'h100);
    send_dm(0, 0);
    #(150.0);
    rd(R_SERVO_DELAY, v);
    d0 = longint'($signed(v));
    for (int step = 0; step < 8; step++) begin
      int offset = step % 7;
      int count = (step == 7) ? 10 : 1;
      longint target0 = 200 + 10 * step;
      longint target1 = 700 - 10 * step;
      send_dm_both(offset, count, target0, target1);
      #(150.0);
      rd(R_SERVO_SAMPLES, v);
      check_count($sformatf("SERVO_SAMPLES after %0d messages on each port at offset %0d", count, offset),
                  v, model.servo.samples);
      rd(R_SERVO_DELAY, v);
      delay = longint'($signed(v)) - d0;
      check((delay >= target0 - 4 && delay <= target0 + 4) || (delay >= target1 - 4 && delay <= target1 + 4),
            $sformatf("SERVO_DELAY %0d ns above the reference at offset %0d, messages aimed at %0d and %0d",
                      delay, offset, target0, target1));
      rd(R_TRIM, v);
      trim_tol = 3 * (model.servo.samples + 2);
      check(longint'($signed(v)) >= model.servo.trim - trim_tol && longint'($signed(v)) <= model.servo.trim + trim_tol,
            $sformatf("TRIM %0d at offset %0d, model %0d", $signed(v), offset, model.servo.trim));
    end
    rd(R_SERVO_OUTLIERS, v);
    check_count("SERVO_OUTLIERS after the messages on both ports", v, model.servo.outliers);
    rd(R_TRIM, v);
    say($sformatf("%0d samples, TRIM %0d, model %0d", model.servo.samples, $signed(v), model.servo.trim));

    say("Requests with Follow_Up and their Follow_Ups give no delay sample");
    begin
      logic [31:0] samples;
      logic [31:0] outliers;
      logic [31:0] last;
      delay = model.servo.estimate;
      wr(R_SERVO_WINDOW, 1000);
      model.servo.window = 1000;
      rd(R_SERVO_SAMPLES, samples);
      rd(R_SERVO_OUTLIERS, outliers);
      rd(R_SERVO_DELAY, last);
      repeat (3) send_two_step(0, delay);
      #(150.0);
      rd(R_SERVO_SAMPLES, v);
      check(v == samples, $sformatf("SERVO_SAMPLES %0d after three two-step measurements, was %0d", v, samples));
      rd(R_SERVO_OUTLIERS, v);
      check(v == outliers, $sformatf("SERVO_OUTLIERS %0d after three two-step measurements, was %0d", v, outliers));
      rd(R_SERVO_DELAY, v);
      check(v == last, $sformatf("SERVO_DELAY %0d after three two-step measurements, was %0d", $signed(v), $signed(last)));
      send_dm(0, delay);
      #(150.0);
      rd(R_SERVO_SAMPLES, v);
      check_count("SERVO_SAMPLES after a Request", v, model.servo.samples);
      rd(R_SERVO_OUTLIERS, v);
      check_count("SERVO_OUTLIERS after a Request", v, model.servo.outliers);
    end
    write_control(32'h0);
  endtask

  // Release 1.3 servo cases. The model takes each accepted sample as the
  // block measured it (SERVO_DELAY), and each rejected one as aimed plus the
  // last measured offset, so a re-seed's mean is known to a few ns. The first
  // accepted sample after a re-seed fixes the reference from TRIM.
  localparam int MEAN_SLACK = 4;

  longint dm_offset = -8;
  bit     mean_open;
  int     dm_port;

  // measured delay taken on the 32-bit circle next to the model's value
  function automatic longint unwrap(logic [31:0] value, longint near);
    return near + longint'($signed(value - 32'(near)));
  endfunction

  task automatic check_servo_counts(string when);
    logic [31:0] v;
    rd(R_SERVO_SAMPLES, v);
    check_count({"SERVO_SAMPLES ", when}, v, model.servo.samples);
    rd(R_SERVO_OUTLIERS, v);
    check_count({"SERVO_OUTLIERS ", when}, v, model.servo.outliers);
    rd(R_SERVO_RESEEDS, v);
    check_count({"SERVO_RESEEDS ", when}, v, model.servo.reseeds);
  endtask

  task automatic check_trim(string when);
    logic [31:0] v;
    rd(R_TRIM, v);
    check_count({"TRIM ", when}, longint'($signed(v)), model.servo.trim);
  endtask

  // pick the reference that explains the block's TRIM after its first sample past a re-seed
  task automatic settle_mean(longint measured);
    logic [31:0] v;
    servo_model trial;
    longint centre = model.servo.estimate;
    longint found = centre;
    bit matched = 0;
    rd(R_TRIM, v);
    for (int d = 0; d <= 2 * MEAN_SLACK && !matched; d++) begin
      longint m = centre + ((d % 2) ? -(d + 1) / 2 : d / 2);
      trial = new model.servo;
      trial.estimate = m;
      trial.ref_delay = m;
      void'(trial.sample(measured));
      if (trial.trim == longint'($signed(v))) begin
        found = m;
        matched = 1;
      end
    end
    check(matched, $sformatf("TRIM %0d after the re-seed fits no reference within %0d ns of the run's mean %0d",
                                  $signed(v), MEAN_SLACK, centre));
    model.servo.estimate = found;
    model.servo.ref_delay = found;
    mean_open = 0;
    void'(model.servo.sample(measured));
    say($sformatf("re-seeded at %0d ns, the run's mean as aimed %0d ns", found, centre));
  endtask

  // One sample aimed at target ns. A sample at the window may fall on either side of
  // the window, so the block's counters decide and the model is checked
  // against the measured delay afterwards.
  task automatic servo_sample(longint target, bit on_window = 0, bit counts = 1);
    logic [31:0] v;
    longint guess = target + dm_offset;
    longint measured;
    bit accept;
    int reseeds = model.servo.reseeds;
    send_dm(dm_port, target);
    dm_port = 1 - dm_port;
    #(150.0);
    if (on_window) begin
      rd(R_SERVO_SAMPLES, v);
      accept = v != 32'(model.servo.samples);
    end else begin
      accept = !model.servo.outlier(guess);
    end
    if (accept) begin
      rd(R_SERVO_DELAY, v);
      measured = unwrap(v, guess);
      check(!model.servo.have_ref || (measured >= guess - 3 && measured <= guess + 3),
            $sformatf("SERVO_DELAY %0d for a sample aimed at about %0d", measured, guess));
      check(!model.servo.outlier(measured), $sformatf("sample %0d ns from the estimate accepted, window %0d",
                                                      measured - model.servo.estimate, model.servo.window));
      dm_offset = measured - target;
      if (mean_open) settle_mean(measured);
      else void'(model.servo.sample(measured));
    end else begin
      if (on_window && !model.servo.outlier(guess)) guess = model.servo.estimate + model.servo.window + 1;
      void'(model.servo.sample(guess));
      if (model.servo.reseeds != reseeds) mean_open = 1;
    end
    if (counts) begin
      check_servo_counts($sformatf("after a sample aimed at %0d", target));
      check_trim($sformatf("after a sample aimed at %0d", target));
    end
  endtask

  // The cases are a script of steps played by one loop, because every call
  // of a task that waits is expanded in place by Verilator: written as plain
  // calls, the cases doubled the bench's C++ and its build time.
  typedef enum int {
    SO_SAY, SO_RESET_VALUES, SO_GAINS, SO_WINDOW, SO_START, SO_STOP, SO_LEVEL_AT, SO_LEVEL_FROM,
    SO_SAMPLE, SO_RUN, SO_AIM, SO_COUNTS, SO_TRIM, SO_LOCKED, SO_RESEEDS, SO_MARK, SO_STEP_RESULT,
    SO_DELTA, SO_DELAY_KEPT, SO_WRAPPED, SO_EDGE, SO_SWEEP, SO_CORE_RESET, SO_PAIR, SO_DELAY_NEAR
  } servo_op_e;

  typedef struct {
    servo_op_e op;
    longint    value;
    int        count;
    bit        quiet;
    string     text;
    longint    other;
  } servo_step_t;

  servo_step_t servo_script [$];

  function automatic void so(servo_op_e op, longint value = 0, int count = 0, bit quiet = 0, string text = "",
                             longint other = 0);
    servo_step_t step;
    step.op = op;
    step.value = value;
    step.count = count;
    step.quiet = quiet;
    step.text = text;
    step.other = other;
    servo_script.push_back(step);
  endfunction

  // gains in the register's layout
  function automatic longint gains(int kp, int ki, int est, int reseed);
    return longint'({5'd0, 3'(reseed), 3'd0, 5'(est), 3'd0, 5'(ki), 3'd0, 5'(kp)});
  endfunction

  // RESEED_SHIFT lowered after count rejected samples. The samples after the
  // write lie 1,500 ns past the first ones, so the re-seed's mean shows
  // whether a new run restarted the sum.
  function automatic void lowered_run(int old_shift, int new_shift, int count, int sign);
    int length = 1 << new_shift;
    int remaining = (count < length) ? length - count : length;
    string what = $sformatf("RESEED_SHIFT %0d lowered to %0d after %0d", old_shift, new_shift, count);
    so(SO_SAY, 0, 0, 0, $sformatf("%s rejected samples: re-seed after %0d more", what, remaining));
    so(SO_GAINS, gains(0, 2, 3, old_shift));
    so(SO_LEVEL_FROM, 3000 * sign);
    so(SO_MARK);
    so(SO_RUN, 0, count, 1);
    so(SO_COUNTS, 0, 0, 0, {"before the write, ", what});
    so(SO_DELTA, count, 0, 0, {"before the write, ", what}, 0);
    so(SO_GAINS, gains(0, 2, 3, new_shift));
    if (remaining > 1) begin
      so(SO_RUN, 1500 * sign, remaining - 1, 1);
      so(SO_COUNTS, 0, 0, 0, {"one short of the re-seed, ", what});
      so(SO_DELTA, count + remaining - 1, 0, 0, {"one short of the re-seed, ", what}, 0);
    end
    so(SO_RUN, 1500 * sign, 1);
    so(SO_DELTA, count + remaining, 0, 0, {"at the re-seed, ", what}, 1);
    so(SO_DELAY_KEPT, 0, 0, 0, {"at the re-seed, ", what});
    so(SO_AIM, 10);
  endfunction

  function automatic void build_servo_script();
    so(SO_SAY, 0, 0, 0, "reset values of SERVO_GAINS and SERVO_RESEEDS");
    so(SO_RESET_VALUES);

    so(SO_SAY, 0, 0, 0, "lasting step of 5,000 ns with noise at RESEED_SHIFT 3");
    so(SO_GAINS, gains(0, 2, 3, 3));
    so(SO_LEVEL_AT, 0);
    so(SO_START, 0);
    for (int k = 1; k <= 4; k++) so(SO_SAMPLE, 100 + 7 * k);
    so(SO_MARK);
    so(SO_RUN, 5000, 7);
    so(SO_LOCKED, 0, 0, 0, "in the run");
    so(SO_RUN, 5000, 1);
    so(SO_DELAY_KEPT);
    so(SO_LOCKED, 0, 0, 0, "after the re-seed");
    for (int k = 0; k < 16; k++) so(SO_SAMPLE, 5000 + 20 - 3 * k);
    so(SO_STEP_RESULT);

    so(SO_SAY, 0, 0, 0, "RESEED_SHIFT lowered from 3 to 1 after two rejected samples, then two more re-seed");
    so(SO_SAMPLE, -3000 + 37);
    so(SO_SAMPLE, -3000 - 20);
    so(SO_GAINS, gains(0, 2, 3, 1));
    so(SO_SAMPLE, -3000 + 37);
    so(SO_SAMPLE, -3000 - 20);
    so(SO_RESEEDS, 2, 0, 0, "after RESEED_SHIFT 1");
    for (int k = 0; k < 4; k++) so(SO_SAMPLE, -3000 + 5 * k);

    for (int shift = 4; shift <= 7; shift++) begin
      so(SO_SAY, 0, 0, 0, $sformatf("RESEED_SHIFT %0d: 16 rejected samples re-seed", shift));
      so(SO_GAINS, gains(0, 2, 3, shift));
      so(SO_LEVEL_FROM, (shift % 2) ? -4000 : 4000);
      so(SO_RUN, 0, 15, 1);
      so(SO_COUNTS, 0, 0, 0, $sformatf("after 15 rejected samples at RESEED_SHIFT %0d", shift));
      so(SO_RUN, 0, 1);
      so(SO_SAMPLE, 12);
    end

    so(SO_SAY, 0, 0, 0, "spikes of seven rejected samples between accepted ones: no re-seed");
    so(SO_GAINS, gains(0, 2, 3, 3));
    so(SO_LEVEL_FROM, 0);
    for (int k = 0; k < 3; k++) begin
      so(SO_RUN, (k == 1) ? -3000 : 3000, 7, 1);
      so(SO_SAMPLE, 9 * k);
    end
    so(SO_COUNTS, 0, 0, 0, "after the spikes");
    so(SO_TRIM, 0, 0, 0, "after the spikes");

    so(SO_SAY, 0, 0, 0, "steps exactly at the window of 300 ns are accepted");
    so(SO_GAINS, gains(0, 2, 0, 4));
    so(SO_WINDOW, 300);
    so(SO_EDGE, 300, 12);
    so(SO_AIM, 40);
    so(SO_WINDOW, 1000);

    so(SO_SAY, 0, 0, 0, "RESEED_SHIFT raised from 3 to 4 after five rejected samples: the run goes on to 16");
    so(SO_GAINS, gains(0, 2, 3, 3));
    so(SO_LEVEL_FROM, 3000);
    so(SO_RUN, 0, 5);
    so(SO_GAINS, gains(0, 3, 3, 4));
    so(SO_RUN, 0, 11);
    so(SO_RESEEDS, 7, 0, 0, "after the lengthened run");
    so(SO_SAMPLE, 15);

    so(SO_SAY, 0, 0, 0, "RESEED_SHIFT lowered from 4 to 2 after ten rejected samples: a new run of four");
    so(SO_GAINS, gains(0, 2, 3, 4));
    so(SO_LEVEL_FROM, 0);
    so(SO_RUN, 3000, 10);
    so(SO_GAINS, gains(0, 3, 3, 2));
    so(SO_RUN, 6000, 4);
    so(SO_RESEEDS, 8, 0, 0, "after the shortened run");
    so(SO_SAMPLE, 6000 - 11);

    so(SO_SAY, 0, 0, 0, "RESEED_SHIFT 0 for one rejected sample clears the run");
    so(SO_GAINS, gains(0, 2, 3, 3));
    so(SO_LEVEL_FROM, -3000);
    so(SO_RUN, 0, 5);
    so(SO_GAINS, gains(0, 3, 3, 0));
    so(SO_RUN, 0, 1);
    so(SO_GAINS, gains(0, 3, 3, 3));
    so(SO_RUN, 0, 7);
    so(SO_RESEEDS, 8, 0, 0, "with seven rejected samples after the clear");
    so(SO_RUN, 0, 1);
    so(SO_SAMPLE, 8);

    so(SO_SAY, 0, 0, 0, "other gains written during a run keep it");
    so(SO_LEVEL_FROM, 3000);
    so(SO_RUN, 0, 4);
    so(SO_GAINS, gains(0, 2, 3, 3));
    so(SO_RUN, 0, 4);
    so(SO_RESEEDS, 10, 0, 0, "after a gains write in the run");
    so(SO_SAMPLE, -17);

    so(SO_SAY, 0, 0, 0, "SERVO_ENABLE cleared during a run");
    so(SO_LEVEL_FROM, 0);
    so(SO_RUN, 3000, 5);
    so(SO_STOP);
    so(SO_TRIM, 0, 0, 0, "with the servo off");
    so(SO_LOCKED, 0, 0, 0, "with the servo off");
    so(SO_START, 3000);
    so(SO_LOCKED, 0, 0, 0, "after the enable");
    so(SO_RUN, 0, 7);
    so(SO_RUN, 0, 1);
    so(SO_SAMPLE, 6);

    so(SO_SAY, 0, 0, 0, "a run across the 2^32 wrap of the delay");
    so(SO_STOP);
    so(SO_GAINS, gains(0, 2, 3, 2));
    so(SO_LEVEL_AT, 64'sd2147483647);
    so(SO_START, -1500);
    so(SO_SAMPLE, -1480);
    so(SO_RUN, 1500, 4);
    so(SO_SAMPLE, 1530);
    so(SO_WRAPPED);
    so(SO_STOP);
    so(SO_LEVEL_AT, 0);
    so(SO_START, 0);

    so(SO_SAY, 0, 0, 0, "SERVO_RESEEDS cleared as a re-seed is counted, swept over the sample");
    so(SO_GAINS, gains(0, 2, 3, 1));
    so(SO_SWEEP, 0, 30);
    so(SO_AIM, 12);
    so(SO_COUNTS, 0, 0, 0, "after the sweep");

    so(SO_SAY, 0, 0, 0, "RESEED_SHIFT 0 on the step of the first case: release 1.1's counts");
    so(SO_STOP);
    so(SO_GAINS, gains(0, 2, 3, 0));
    so(SO_MARK);
    so(SO_LEVEL_AT, 0);
    so(SO_START, 0);
    for (int k = 1; k <= 4; k++) so(SO_SAMPLE, 100 + 7 * k);
    so(SO_RUN, 5000, 8);
    for (int k = 0; k < 16; k++) so(SO_SAMPLE, 5000 + 20 - 3 * k, 0, k != 15);
    so(SO_DELTA, 24, 5, 0, "after the step at RESEED_SHIFT 0");
    so(SO_LOCKED, 0, 0, 0, "after the step at RESEED_SHIFT 0");

    so(SO_SAY, 0, 0, 0, "core reset during a run");
    so(SO_GAINS, gains(0, 2, 3, 3));
    so(SO_RUN, 3000, 5);
    so(SO_CORE_RESET);
    so(SO_GAINS, gains(0, 2, 3, 3));
    so(SO_START, 0);
    so(SO_RUN, 3000, 7);
    so(SO_RUN, 3000, 1);
    so(SO_SAMPLE, 3000 + 14);
    so(SO_LOCKED, 0, 0, 0, "at the end");

    for (int shift = 1; shift <= 3; shift += 2) begin
      so(SO_SAY, 0, 0, 0, $sformatf("one sample after the enable, then %0d rejected at RESEED_SHIFT %0d", 1 << shift, shift));
      so(SO_STOP);
      so(SO_GAINS, gains(0, 2, 3, shift));
      so(SO_LEVEL_FROM, 2000);
      so(SO_START, 0);
      so(SO_DELAY_NEAR, 0, 0, 0, "after the first sample");
      so(SO_LOCKED, 0, 0, 0, "after the first sample");
      so(SO_MARK);
      for (int k = 1; k <= (1 << shift); k++) begin
        so(SO_SAMPLE, -2500 + 13 * k);
        so(SO_DELAY_KEPT, 0, 0, 0, $sformatf("after %0d rejected samples", k));
        so(SO_LOCKED, 0, 0, 0, $sformatf("after %0d rejected samples", k));
      end
      so(SO_DELTA, 1 << shift, 0, 0, "in the run after the first sample", 1);
      so(SO_SAMPLE, -2500 + 20);
      so(SO_DELTA, 1 << shift, 1, 0, "after the first sample past the re-seed", 1);
    end

    so(SO_SAY, 0, 0, 0, "re-seed at RESEED_SHIFT 1 and the next sample back to back on the same port");
    so(SO_GAINS, gains(0, 2, 3, 1));
    so(SO_LEVEL_FROM, 3000);
    so(SO_MARK);
    so(SO_SAMPLE, 0, 0, 1);
    so(SO_PAIR, 0, -1);
    so(SO_DELTA, 2, 1, 0, "after the pair on one port", 1);

    so(SO_SAY, 0, 0, 0, "the same with the second sample at the old delay, rejected by the new reference");
    so(SO_LEVEL_FROM, -3000);
    so(SO_MARK);
    so(SO_SAMPLE, 0, 0, 1);
    so(SO_PAIR, 0, -1, 0, "", 3000);
    so(SO_DELAY_KEPT, 0, 0, 0, "after the pair at the old delay");
    so(SO_DELTA, 3, 0, 0, "after the pair at the old delay", 1);
    so(SO_SAMPLE, 15);

    for (int spacing = 0; spacing < 4; spacing++) begin
      so(SO_SAY, 0, 0, 0, $sformatf("re-seed on port 0 and the next sample on port 1 %0d Ethernet cycles later", spacing));
      so(SO_LEVEL_FROM, (spacing % 2) ? -3000 : 3000);
      so(SO_MARK);
      so(SO_SAMPLE, 0, 0, 1);
      so(SO_PAIR, 0, spacing);
      so(SO_DELTA, 2, 1, 0, $sformatf("after the pair %0d cycles apart", spacing), 1);
    end

    begin
      int sign = 1;
      for (int old_shift = 2; old_shift <= 4; old_shift++)
        for (int new_shift = 1; new_shift < old_shift; new_shift++)
          for (int count = (1 << new_shift) - 1; count <= (1 << new_shift) + 1; count++) begin
            lowered_run(old_shift, new_shift, count, sign);
            sign = -sign;
          end
      lowered_run(7, 3, 8, sign);
    end
    so(SO_STOP);
  endfunction

  // a run of rejected samples with noise about a level
  task automatic servo_run(longint level, int count, bit quiet);
    int noise [16] = '{-60, 40, -20, 70, -50, 10, 30, -13, 55, -35, 25, -65, 5, 45, -5, -40};
    for (int k = 0; k < count; k++) servo_sample(level + noise[k % 16], 0, !quiet);
  endtask

  // samples aimed at exactly the window from the estimate, until two land there
  task automatic servo_edge(longint window, int tries);
    longint delay;
    int accepted;
    int steps = 0;
    for (int k = 0; k < tries && steps < 2; k++) begin
      delay = model.servo.estimate;
      accepted = model.servo.samples;
      servo_sample(model.servo.estimate + window - dm_offset, 1);
      if (model.servo.samples != accepted && model.servo.last_delay - delay == window) steps++;
    end
    say($sformatf("%0d samples landed exactly on the window", steps));
    check(steps == 2, "fewer than two samples landed exactly on the window and were accepted");
  endtask

  // Each trial clears SERVO_RESEEDS at a later point of the re-seeding sample.
  // The write answers the count from before it, which tells whether the
  // re-seed was counted before the clear.
  task automatic servo_sweep(int trials);
    longint level;
    int before_clear = 0;
    int after_clear = 0;
    for (int k = 0; k < trials; k++) begin
      logic [31:0] seen;
      logic [31:0] remaining;
      bit err, lost;
      int count;
      level = model.servo.estimate + ((k % 2) ? -3000 : 3000);
      servo_run(level, 2, 1);
      servo_run(level + 3000, 1, 1);
      count = model.servo.reseeds;
      fork
        servo_sample(level + 3000 - 30, 0, 0);
        begin
          #(12.0 + 1.1 * real'(k));
          csr_raw(1, R_SERVO_RESEEDS, 32'hFFFF_FFFF, seen, err, lost);
        end
      join
      rd(R_SERVO_RESEEDS, remaining);
      check(!err && ((seen == 32'(count) && remaining == 1) || (seen == 32'(count + 1) && remaining == 0)),
            $sformatf("SERVO_RESEEDS write answered %0d and then read %0d, with %0d before the re-seed",
                      seen, remaining, count));
      if (remaining == 1) before_clear++;
      else after_clear++;
      model.servo.reseeds = remaining;
    end
    say($sformatf("clear before or with the re-seed %0d times, after it %0d times", before_clear, after_clear));
    check(before_clear != 0 && after_clear != 0, "the sweep did not cross the re-seed");
  endtask

  // Two samples as close together as the ports allow. The first ends a run and
  // re-seeds, and the second must be judged against the new reference. A
  // negative spacing sends both back to back on one port, 10 Ethernet cycles
  // apart, otherwise port 1 follows port 0 by spacing cycles.
  task automatic servo_pair(longint first, longint second, int spacing);
    logic [31:0] v;
    longint guess = second + dm_offset;
    longint measured;
    int reseeds = model.servo.reseeds;
    string where = (spacing < 0) ? "after a pair on one port" : $sformatf("after a pair %0d cycles apart", spacing);
    check(model.servo.run_count == model.servo.run_length() - 1,
          $sformatf("pair sent after %0d rejected samples, not one short of the run", model.servo.run_count));
    if (spacing < 0) begin
      eth_drain(dm_port);
      eth_edge(dm_port);
      tx_queue[dm_port].push_back(dm_frame(first, time_ns_now() + longint'(ETH_NS * 2.0)));
      tx_queue[dm_port].push_back(dm_frame(second, time_ns_now() + longint'(ETH_NS * 12.0)));
      eth_drain(dm_port);
    end else begin
      send_dm_both(spacing, 1, first, second);
    end
    #(150.0);
    void'(model.servo.sample(first + dm_offset));
    check(model.servo.reseeds == reseeds + 1, "the first sample of the pair does not re-seed the model");
    mean_open = 1;
    if (model.servo.outlier(guess)) begin
      void'(model.servo.sample(guess));
    end else begin
      rd(R_SERVO_DELAY, v);
      measured = unwrap(v, guess);
      check(measured >= guess - 4 && measured <= guess + 4,
            $sformatf("SERVO_DELAY %0d after a pair whose second sample was aimed at about %0d", measured, guess));
      settle_mean(measured);
    end
    check_servo_counts(where);
    check_trim(where);
  endtask

  task automatic test_servo_reseed();
    logic [31:0] v;
    longint level;
    longint marked_delay;
    int marked_outliers;
    int marked_samples;
    int marked_reseeds;
    longint start_offset;
    servo_step_t step;
    servo_manual = 1;
    build_servo_script();
    foreach (servo_script[i]) begin
      step = servo_script[i];
      case (step.op)
        SO_SAY: say(step.text);
        SO_RESET_VALUES, SO_CORE_RESET: begin
          if (step.op == SO_CORE_RESET) begin
            servo_on = 0;
            hold_reset("core", RESET_NS);
            wait_lane_frames(0, 2, 3000.0);
            check_servo_counts("after the core reset");
          end
          rd(R_SERVO_GAINS, v);
          check(v == 32'h0303_0804, $sformatf("SERVO_GAINS %08h after reset", v));
          rd(R_SERVO_RESEEDS, v);
          check(v == 0, $sformatf("SERVO_RESEEDS %08h after reset", v));
        end
        SO_GAINS: begin
          wr(R_SERVO_GAINS, 32'(step.value));
          model.servo.kp_shift = int'(step.value[4:0]);
          model.servo.ki_shift = int'(step.value[12:8]);
          model.servo.est_shift = int'(step.value[20:16]);
          model.servo.reseed_shift = int'(step.value[26:24]);
        end
        SO_WINDOW: begin
          wr(R_SERVO_WINDOW, 32'(step.value));
          model.servo.window = step.value;
        end
        SO_START: begin
          write_control(control_bits | 32'h100);
          mean_open = 0;
          start_offset = dm_offset;
          servo_sample(level + step.value);
        end
        SO_STOP: write_control(control_bits & ~32'h100);
        SO_LEVEL_AT: level = step.value;
        SO_LEVEL_FROM: level = model.servo.estimate + step.value;
        SO_SAMPLE: servo_sample(level + step.value, 0, !step.quiet);
        SO_RUN: servo_run(level + step.value, step.count, step.quiet);
        SO_AIM: servo_sample(model.servo.estimate + step.value - dm_offset);
        SO_COUNTS: check_servo_counts(step.text);
        SO_TRIM: check_trim(step.text);
        SO_LOCKED: begin
          rd(R_STATUS, v);
          check(v[ST_SERVO_LOCKED] == model.servo.have_ref, $sformatf("SERVO_LOCKED %0d %s", v[ST_SERVO_LOCKED], step.text));
        end
        SO_RESEEDS: check_count({"re-seeds ", step.text}, model.servo.reseeds, step.value);
        SO_MARK: begin
          marked_delay = model.servo.last_delay;
          marked_outliers = model.servo.outliers;
          marked_samples = model.servo.samples;
          marked_reseeds = model.servo.reseeds;
        end
        SO_STEP_RESULT: begin
          logic [31:0] outliers;
          logic [31:0] samples;
          rd(R_SERVO_OUTLIERS, outliers);
          rd(R_SERVO_SAMPLES, samples);
          rd(R_STATUS, v);
          say($sformatf("after the step: %0d samples rejected, %0d accepted, SERVO_LOCKED %0d",
                        int'(outliers) - marked_outliers, int'(samples) - marked_samples, v[ST_SERVO_LOCKED]));
        end
        SO_DELTA: begin
          check_count({"samples rejected ", step.text}, model.servo.outliers - marked_outliers, step.value);
          check_count({"samples accepted ", step.text}, model.servo.samples - marked_samples, step.count);
          check_count({"re-seeds ", step.text}, model.servo.reseeds - marked_reseeds, step.other);
        end
        SO_DELAY_KEPT: begin
          rd(R_SERVO_DELAY, v);
          check(v == 32'(marked_delay), $sformatf("SERVO_DELAY %0d %s, last accepted %0d", $signed(v),
                                                  step.text == "" ? "after the re-seed" : step.text, marked_delay));
        end
        SO_DELAY_NEAR: begin
          longint aimed = level + step.value + start_offset;
          rd(R_SERVO_DELAY, v);
          check(unwrap(v, aimed) >= aimed - 3 && unwrap(v, aimed) <= aimed + 3,
                $sformatf("SERVO_DELAY %0d %s, aimed at about %0d", $signed(v), step.text, aimed));
        end
        SO_WRAPPED: begin
          rd(R_SERVO_DELAY, v);
          say($sformatf("SERVO_DELAY %0d after the wrap", $signed(v)));
          check($signed(v) < 0, $sformatf("SERVO_DELAY %0d past the wrap is not negative", $signed(v)));
        end
        SO_EDGE: servo_edge(step.value, step.count);
        SO_SWEEP: servo_sweep(step.count);
        SO_PAIR: servo_pair(level + step.value, level + step.value + step.other, step.count);
        default: fail($sformatf("no servo step %0d", step.op));
      endcase
    end
    servo_manual = 0;
  endtask

  // frame sync
  task automatic pulse_sync(output longint cycle);
    @(negedge core_clk);
    tu_frame_sync = 1;
    @(posedge core_clk);
    cycle = core_cycles;
    @(negedge core_clk);
    tu_frame_sync = 0;
  endtask

  // A frame already in the lane pipeline at the pulse may still show up in the next 20 lane words.
  function automatic longint sync_latency(longint cycle, int lane, logic [27:0] fields);
    foreach (bf_log[lane][i]) begin
      if (bf_log[lane][i].cycle <= cycle) continue;
      if (frame_fields(bf_log[lane][i].frame) != fields) begin
        if (bf_log[lane][i].cycle - cycle < 20 * CORE_PER_BF / lane_words(mon_opt7[lane])) continue;
        fail($sformatf("lane %0d frame %0d core cycles after the sync is %07h, expected %07h", lane,
                       bf_log[lane][i].cycle - cycle, frame_fields(bf_log[lane][i].frame), fields));
        return -1;
      end
      if (i + 3 < bf_log[lane].size())
        for (int j = 1; j <= 3; j++)
          check(bf_log[lane][i + j].frame == bf_log[lane][i].frame + j, "frames after the sync do not follow on");
      return bf_log[lane][i].cycle - cycle;
    end
    fail($sformatf("lane %0d sent no frame after the sync", lane));
    return -1;
  endfunction

  task automatic test_frame_sync();
    real took;
    longint cycle;
    longint latency [$];
    longint lo, hi;
    logic [31:0] v;
    logic [27:0] sync_fields;
    if ($test$plusargs("air_sync")) begin
      sync_at_read_ahead_air(150, 12'h7E9);
      sync_at_read_ahead_air(20, 12'h7EB);
      return;
    end

    wr(R_SYNC_BFN, 32'h5A5);
    sync_fields = {12'h5A5, 8'h0, 8'h0};

    say("pulse while not armed");
    pulse_sync(cycle);
    #(BF_NS * 5.0);
    foreach (bf_log[0][i]) if (bf_log[0][i].cycle > cycle && frame_fields(bf_log[0][i].frame) == sync_fields)
      fail("an unarmed sync started a radio frame");

    for (int k = 0; k < 3; k++) begin
      say($sformatf("armed sync %0d", k));
      write_control(control_bits | 32'h0001_0000);
      rd(R_CONTROL, v);
      check(v[CTL_SYNC_ARM] == 1, $sformatf("CONTROL %08h after arming", v));
      repeat ($urandom_range(1, 300)) @(posedge core_clk);
      sync_expected = 1;
      pulse_sync(cycle);
      #(BF_NS * 5.0);
      sync_expected = 0;
      for (int l = 0; l < 2; l++) latency.push_back(sync_latency(cycle, l, sync_fields));
      say($sformatf("lane frame start %0d and %0d core cycles after the pulse", latency[2 * k], latency[2 * k + 1]));
      rd(R_CONTROL, v);
      check(v[CTL_SYNC_ARM] == 0, $sformatf("CONTROL %08h after the sync, arm not cleared", v));
      rd(R_FRAME, v);
      check(v[27:16] == 12'h5A5 && v[15:8] == 0, $sformatf("FRAME %08h after the sync", v));
      say("pulse after the arm was cleared");
      pulse_sync(cycle);
      #(BF_NS * 3.0);
      foreach (bf_log[0][i]) if (bf_log[0][i].cycle > cycle && frame_fields(bf_log[0][i].frame) == sync_fields)
        fail("a sync pulse after the arm was cleared started a radio frame");
    end
    lo = latency[0];
    hi = latency[0];
    foreach (latency[i]) begin
      if (latency[i] < lo) lo = latency[i];
      if (latency[i] > hi) hi = latency[i];
    end
    say($sformatf("sync to lane frame start %0d to %0d core cycles", lo, hi));
    check(hi - lo <= 4, $sformatf("sync to lane frame start varies from %0d to %0d core cycles", lo, hi));
    check(lo >= 2, $sformatf("lane frame starts %0d core cycles after the sync", lo));

    sync_into_read_ahead();
    sync_keeps_latency();

    // the same at option 7
    go_option7();
    sync_keeps_latency();
    write_control(control_bits & ~32'h1);
    wait_switch_done(5000.0, took);
    wait_lane_frames(0, 2, 3000.0);
    wait_lane_frames(1, 2, 3000.0);
    say($sformatf("option 10 in force after %0.0f ns", took));
    sync_after_frame_start();

    say("sync with a trim arriving around it");
    wr(R_SERVO_GAINS, 32'h0003_0000);
    model.servo.kp_shift = 0;
    model.servo.ki_shift = 0;
    model.servo.est_shift = 3;
    write_control(32'h100);
    send_dm(0, 0);
    for (int k = 0; k < 4; k++) begin
      write_control(control_bits | 32'h0001_0000);
      fork
        send_dm(k % 2, 20 + 10 * k);
      join_none
      while (!tx_busy[k % 2]) @(posedge core_clk);
      repeat (20 + 9 * k) @(posedge core_clk);
      sync_expected = 1;
      pulse_sync(cycle);
      #(BF_NS * 4.0);
      sync_expected = 0;
      void'(sync_latency(cycle, 0, sync_fields));
      rd(R_TRIM, v);
      check(longint'($signed(v)) >= model.servo.trim - 8 * (k + 2) && longint'($signed(v)) <= model.servo.trim + 8 * (k + 2),
            $sformatf("TRIM %0d after the sync, model %0d", $signed(v), model.servo.trim));
    end

    sync_cuts_read_ahead(8, 150, 12'h7E3, 12'h7E3);
    sync_cuts_read_ahead(1, 260, 12'h7E4, 12'h7E4);
    sync_cuts_read_ahead(8, 150, 12'h7E5, 12'h7E6);
  endtask

  // A second sync lands around the start of the basic frame ahead of the air time, so the contexts
  // are cut just before or just after they begin to read ahead. No message is sent, so every
  // sample they play must be zero, as the model expects of positions that it knows no context for.
  task automatic sync_into_read_ahead();
    int count = 4;
    longint first;
    longint cycle;
    longint target;
    logic [31:0] v;
    say($sformatf("case frame sync into the read-ahead frame of %0d contexts", count));

    // place each context, with its air time at X 2 after a sync
    for (int c = 0; c < count; c++) begin
      ctx_prepare(c, 40 * c, 4, 4, 100 * c, 8 + 10 * c, 8);
      wr(ctx_reg(c, C_AIR_TIME), {4'h0, 12'h5A5, 8'h0, 8'h2});
    end

    // sweep the second sync from one cycle before to four after the start of X 1
    for (int offset = -1; offset <= 4; offset++) begin
      for (int c = 0; c < count; c++) wr(ctx_reg(c, C_CONTROL), {16'(16'h0C00 + c), 14'h0, 1'(c % 2), 1'b1});
      write_control(control_bits | 32'h0001_0000);
      sync_expected = 1;
      pulse_sync(first);
      write_control(control_bits | 32'h0001_0000);
      target = first + CORE_PER_BF + offset;
      check(core_cycles < target - 2, $sformatf("second sync armed %0d cycles too late", core_cycles - target + 3));
      while (core_cycles < target - 1) @(posedge core_clk);
      pulse_sync(cycle);
      #(BF_NS * 3.0);
      sync_expected = 0;
      for (int c = 0; c < count; c++) begin
        rd(ctx_reg(c, C_STATE), v);
        check(v[25:24] == 2'd3, $sformatf("context %0d phase %0d after syncs %0d cycles apart", c, v[25:24], cycle - first));
        rd(ctx_reg(c, C_UNDERRUNS), v);
        check(v != 0, $sformatf("context %0d played without a message and counted no underrun", c));
      end
      for (int c = 0; c < count; c++) begin
        wr(ctx_reg(c, C_CONTROL), 32'h0);
        wr(ctx_reg(c, C_UNDERRUNS), 32'h0);
      end
      say($sformatf("syncs %0d cycles apart, every context played", cycle - first));
    end

    // let the disabled containers clear
    #(BF_NS * 2.0);
  endtask

  // lane 0 IQ samples by X and position, for hyperframe 0 of watch_bfn
  bit          watch_on;
  logic [11:0] watch_bfn;
  int          watch_x = -1;
  int          watch_word;
  logic [31:0] watch_iq [int];

  always @(negedge cpri_clk_10) begin
    if (!watch_on) begin
      watch_x = -1;
    end else if (cpri_bf_start[0] === 1'b1) begin
      watch_x = (cpri_data[0][39:28] == watch_bfn && cpri_data[0][47:40] == 8'h0) ? int'(cpri_data[0][55:48]) : -1;
      watch_word = 1;
    end else if (watch_x >= 0) begin
      if (watch_word >= lane_first_iq(0) && watch_word < lane_words(0)) begin
        watch_iq[256 * watch_x + 2 * (watch_word - lane_first_iq(0))] = cpri_data[0][63:32];
        watch_iq[256 * watch_x + 2 * (watch_word - lane_first_iq(0)) + 1] = cpri_data[0][31:0];
      end
      watch_word++;
    end
  end

  // The air time is X air_x of BFN bfn, and a second sync cuts the frame ahead of it, about `into`
  // core cycles in. A sync to the same BFN puts the air time air_x frames after the sync, and the
  // context must send nothing before it and its playout samples 0 on from there. A sync to a later
  // BFN passes the air time, and the context must send nothing.
  task automatic sync_cuts_read_ahead(int air_x, int into, logic [11:0] bfn, logic [11:0] second_bfn);
    int position = 20;
    int length = 8;
    int msg_len = 2;
    int start_seq = 300;
    int bad;
    int n;
    int expected_phase;
    longint air;
    longint first;
    longint cut_at;
    longint cycle;
    logic [31:0] v;
    logic [31:0] expected;
    string first_bad;
    ctx_session s;
    say($sformatf("case frame sync to BFN %0d cuts the read-ahead frame of an air time at X %0d of BFN %0d",
                  second_bfn, air_x, bfn));

    // enable with four messages committed, then start the radio frame of the air time
    wr(R_SYNC_BFN, {20'h0, bfn});
    air = frame_unwrap(frame_index(int'(bfn), 0, air_x), longint'(bf_now()));
    ctx_setup(0, 0, 16'h0E00, 0, msg_len, 4, start_seq, air, position, length, s);
    for (int i = 0; i < 4; i++) tx_queue[0].push_back(iq_frame(16'h0E00, start_seq + i, msg_len, msg_seed(s.uid, i, 0)));
    eth_drain(0);
    write_control(control_bits | 32'h0001_0000);
    sync_expected = 1;
    pulse_sync(first);
    if (second_bfn != bfn) wr(R_SYNC_BFN, {20'h0, second_bfn});
    write_control(control_bits | 32'h0001_0000);

    // The basic frame X k of the new radio frame starts 2 + 288 k core cycles after the pulse.
    cut_at = first + 2 + longint'(CORE_PER_BF) * (air_x - 1) + into;
    while (core_cycles < cut_at - into + 4) @(posedge core_clk);
    rd(ctx_reg(0, C_STATE), v);
    check(v[25:24] == 2'd2, $sformatf("context phase %0d in the frame ahead of its air time", v[25:24]));
    check(core_cycles < cut_at - 2, $sformatf("sync cut %0d cycles late", core_cycles - cut_at + 3));
    while (core_cycles < cut_at - 1) @(posedge core_clk);
    watch_bfn = second_bfn;
    watch_iq.delete();
    watch_on = 1;
    pulse_sync(cycle);
    say($sformatf("sync %0d core cycles into X %0d", cycle - (first + 2 + longint'(CORE_PER_BF) * (air_x - 1)), air_x - 1));

    // waiting again, or still reading ahead when the air time is the next frame
    rd(ctx_reg(0, C_STATE), v);
    expected_phase = (air_x == 1 && second_bfn == bfn) ? 2 : 1;
    check(v[25:24] == 2'(expected_phase), $sformatf("context phase %0d after the sync, expected %0d", v[25:24], expected_phase));

    // nothing before the air time, samples 0 on from it
    while (!watch_iq.exists(256 * (air_x + 1) + position + length - 1) && core_cycles < cycle + CORE_PER_BF * (air_x + 3))
      @(posedge core_clk);
    watch_on = 0;
    sync_expected = 0;
    for (int x = 0; x <= air_x + 1; x++) begin
      bad = 0;
      for (int p = position; p < position + length; p++) begin
        n = (x - air_x) * length + (p - position);
        expected = (n < 0 || second_bfn != bfn) ? 32'h0 : iq_sample(msg_seed(s.uid, n / s.per_msg, 0), n % s.per_msg);
        if (!watch_iq.exists(256 * x + p)) begin
          fail($sformatf("no lane 0 frame X %0d after the sync", x));
          break;
        end
        if (watch_iq[256 * x + p] !== expected) begin
          if (bad == 0)
            first_bad = $sformatf("sample %0d is %08h, expected %08h (%s)", p, watch_iq[256 * x + p], expected,
                                  (n < 0 || second_bfn != bfn) ? "no playout" : $sformatf("playout sample %0d", n));
          bad++;
        end
      end
      if (bad != 0) fail($sformatf("X %0d after the sync: %0d samples differ, first %s", x, bad, first_bad));
    end
    if (second_bfn == bfn) say($sformatf("X 0 to %0d after the sync checked, playout from X %0d", air_x + 1, air_x));
    else say($sformatf("X 0 to %0d of BFN %0d checked, nothing played", air_x + 1, second_bfn));

    ctx_disable(0);
    wr(R_SYNC_BFN, 32'h5A5);
    #(BF_NS * 2.0);
  endtask

  // samples of one context in the order its lane sends them, from the frame at its air time on
  bit          order_on;
  int          watch_sent [2];
  int          watch_bad [2];
  string       watch_first [2];
  int unsigned watch_seed [2][$];

  // The air time is X 0 of BFN bfn, and the context reads ahead in the last basic frame before it
  // when a sync to bfn cuts that frame about `into` core cycles in. The sync's first frame is the
  // air time, so the context must play from there with sample 0.
  task automatic sync_at_read_ahead_air(int into, logic [11:0] bfn);
    int position = 20;
    int length = 8;
    int msg_len = 2;
    int start_seq = 600;
    int bad;
    int n;
    longint air;
    longint first;
    longint ahead_at;
    longint cycle;
    logic [31:0] v;
    logic [31:0] expected;
    string first_bad;
    ctx_session s;
    say($sformatf("case frame sync %0d core cycles into the read-ahead frame of an air time at X 0 of BFN %0d, the sync's first frame",
                  into, bfn));

    // Counting from a sync to the last frame of hyperframe 149 takes 38,399 basic frames (10 ms),
    // so the case runs only with +air_sync, outside the sign-off runs.
    ctx_prepare(0, 0, msg_len, 4, start_seq, position, length);
    wr(R_SYNC_BFN, {20'h0, bfn - 12'h1});
    write_control(control_bits | 32'h0001_0000);
    sync_expected = 1;
    pulse_sync(first);
    ahead_at = first + 2 + 38399 * CORE_PER_BF;
    #((38399.0 - 7.0) * BF_NS);

    // enable from X 250 with four messages committed, and arm the sync to the air time's BFN
    while (core_cycles < ahead_at - 5 * CORE_PER_BF + 60) @(posedge core_clk);
    air = frame_unwrap(frame_index(int'(bfn), 0, 0), longint'(bf_now()));
    ctx_arm(0, 0, 16'h0E10, 0, msg_len, 4, start_seq, air, position, length, s);
    for (int i = 0; i < 4; i++) tx_queue[0].push_back(iq_frame(16'h0E10, start_seq + i, msg_len, msg_seed(s.uid, i, 0)));
    eth_drain(0);
    wr(R_SYNC_BFN, {20'h0, bfn});
    write_control(control_bits | 32'h0001_0000);
    check(core_cycles < ahead_at, $sformatf("set-up ran %0d cycles into the frame ahead of the air time", core_cycles - ahead_at));

    // A read takes about 130 core cycles, so the phase is read only ahead of a late sync.
    while (core_cycles < ahead_at + 4) @(posedge core_clk);
    if (into >= 150) begin
      rd(ctx_reg(0, C_STATE), v);
      check(v[25:24] == 2'd2, $sformatf("context phase %0d in the frame ahead of its air time", v[25:24]));
      check(core_cycles < ahead_at + into - 2, $sformatf("sync cut %0d cycles late", core_cycles - ahead_at - into + 3));
    end
    while (core_cycles < ahead_at + into - 1) @(posedge core_clk);
    watch_bfn = bfn;
    watch_iq.delete();
    watch_on = 1;
    pulse_sync(cycle);
    say($sformatf("sync %0d core cycles into X 255 of hyperframe 149", cycle - ahead_at));
    rd(ctx_reg(0, C_STATE), v);
    check(v[25:24] == 2'd3, $sformatf("context phase %0d after the sync to its air time, expected 3", v[25:24]));

    // samples 0 on from the sync's X 0
    while (!watch_iq.exists(256 * 2 + position + length - 1) && core_cycles < cycle + CORE_PER_BF * 4) @(posedge core_clk);
    watch_on = 0;
    sync_expected = 0;
    for (int x = 0; x <= 2; x++) begin
      bad = 0;
      for (int p = position; p < position + length; p++) begin
        n = x * length + (p - position);
        expected = iq_sample(msg_seed(s.uid, n / s.per_msg, 0), n % s.per_msg);
        if (!watch_iq.exists(256 * x + p)) begin
          fail($sformatf("no lane 0 frame X %0d after the sync", x));
          break;
        end
        if (watch_iq[256 * x + p] !== expected) begin
          if (bad == 0)
            first_bad = $sformatf("sample %0d is %08h, expected %08h (playout sample %0d)", p, watch_iq[256 * x + p], expected, n);
          bad++;
        end
      end
      if (bad != 0) fail($sformatf("X %0d after the sync: %0d samples differ, first %s", x, bad, first_bad));
    end
    say("X 0 to 2 after the sync checked, playout from X 0");

    ctx_disable(0);
    wr(R_SYNC_BFN, 32'h5A5);
    #(BF_NS * 2.0);
  endtask

  task automatic watch_samples(int lane, bit opt7, int position, int length, int msg_len, logic [27:0] air);
    int word = -1;
    int n = 0;
    int p;
    bit playing = 0;
    logic [31:0] got;
    logic [31:0] expected;
    while (order_on) begin
      if (opt7) @(negedge cpri_clk_7);
      else @(negedge cpri_clk_10);
      if (cpri_bf_start[lane]) begin
        word = 0;
        if ({cpri_data[lane][39:28], cpri_data[lane][47:40], cpri_data[lane][55:48]} == air) playing = 1;
      end else if (word >= 0) begin
        word++;
      end
      if (!playing || word < lane_first_iq(opt7) || word >= lane_words(opt7)) continue;
      for (int i = 0; i < 2; i++) begin
        p = 2 * (word - lane_first_iq(opt7)) + i;
        if (p < position || p >= position + length) continue;
        got = i == 0 ? cpri_data[lane][63:32] : cpri_data[lane][31:0];
        expected = 32'h0;
        if (n / (4 * msg_len) < watch_seed[lane].size())
          expected = iq_sample(watch_seed[lane][n / (4 * msg_len)], n % (4 * msg_len));
        if (got !== expected) begin
          if (watch_bad[lane] == 0)
            watch_first[lane] = $sformatf("playout sample %0d is %08h, message sample %08h", n, got, expected);
          watch_bad[lane]++;
        end
        n++;
      end
      watch_sent[lane] = n;
    end
  endtask

  // Frame syncs at random phases of the basic frame during playout, with the PLL loop off. The
  // model knows nothing of these contexts, so their samples are checked against the messages here.
  task automatic sync_keeps_latency();
    int count = 10;
    int msg_len = 4;
    int slots = 16;
    int length = 6;
    bit opt7 = mon_opt7[0];
    longint lane_word = CORE_PER_BF / lane_words(opt7);
    logic [27:0] fields = {12'h2C3, 8'h0, 8'h0};
    logic [27:0] air = {12'h2C3, 8'h0, 8'h2};
    longint cycle;
    longint latency [2];
    longint first [2];
    longint lo [2];
    longint hi [2];
    int fill;
    int fill_first [2];
    int fill_lo [2];
    int fill_hi [2];
    logic [31:0] v;
    say($sformatf("case %0d frame syncs at random phases during playout at option %0d, PLL loop off", count, opt7 ? 7 : 10));
    iq_check = 0;
    sync_expected = 1;
    wr(R_SYNC_BFN, {20'h0, fields[27:16]});

    // one context on each lane, every message sent before the air time
    for (int c = 0; c < 2; c++) begin
      ctx_prepare(c, 64 * c, msg_len, slots, 3000 * c + 11, 10 + 24 * c, length);
      wr(ctx_reg(c, C_AIR_TIME), {4'h0, air});
      wr(ctx_reg(c, C_CONTROL), {16'(16'h0D00 + c), 14'h0, 1'(c), 1'b1});
      watch_seed[c].delete();
      watch_sent[c] = 0;
      watch_bad[c] = 0;
      for (int m = 0; m < slots; m++) begin
        watch_seed[c].push_back(msg_seed(700 + c, m, 0));
        tx_queue[c].push_back(iq_frame(16'h0D00 + c, 3000 * c + 11 + m, msg_len, watch_seed[c][m]));
      end
    end
    eth_drain(0);
    eth_drain(1);
    order_on = 1;
    for (int l = 0; l < 2; l++) begin
      automatic int lane = l;
      fork
        watch_samples(lane, opt7, 10 + 24 * lane, length, msg_len, air);
      join_none
    end

    // the first sync starts the radio frame of the air time and gives the start-up latency
    for (int k = 0; k <= count; k++) begin
      write_control(control_bits | 32'h0001_0000);
      repeat ($urandom_range(1, CORE_PER_BF)) @(posedge core_clk);
      pulse_sync(cycle);
      while (core_cycles < cycle + (k == 0 ? 2 * CORE_PER_BF : 0) + 20 * lane_word) @(posedge core_clk);
      rd(R_LANE_FILL, v);
      for (int l = 0; l < 2; l++) begin
        latency[l] = sync_latency(cycle, l, fields) - 2;
        fill = int'(l ? v[12:8] : v[4:0]);
        if (k == 0) begin
          first[l] = latency[l];
          lo[l] = latency[l];
          hi[l] = latency[l];
          fill_first[l] = fill;
          fill_lo[l] = fill;
          fill_hi[l] = fill;
        end
        if (latency[l] < lo[l]) lo[l] = latency[l];
        if (latency[l] > hi[l]) hi[l] = latency[l];
        if (fill < fill_lo[l]) fill_lo[l] = fill;
        if (fill > fill_hi[l]) fill_hi[l] = fill;
      end
      say($sformatf("sync %0d: lane frame start %0d and %0d core cycles after the timer's, LANE_FILL %0d and %0d",
                    k, latency[0], latency[1], v[4:0], v[12:8]));
    end

    for (int l = 0; l < 2; l++) begin
      say($sformatf("lane %0d: latency %0d to %0d core cycles against %0d at the first sync, LANE_FILL %0d to %0d, %0d samples in order",
                    l, lo[l], hi[l], first[l], fill_lo[l], fill_hi[l], watch_sent[l]));
      check(first[l] - lo[l] <= lane_word && hi[l] - first[l] <= lane_word,
            $sformatf("lane %0d latency moved from %0d to %0d..%0d core cycles over the syncs", l, first[l], lo[l], hi[l]));
      check(fill_hi[l] - fill_lo[l] <= 2,
            $sformatf("lane %0d LANE_FILL moved from %0d to %0d..%0d over the syncs", l, fill_first[l], fill_lo[l], fill_hi[l]));
      check(watch_bad[l] == 0, $sformatf("lane %0d lost committed samples: %0d differ, first %s", l, watch_bad[l], watch_first[l]));
      check(watch_sent[l] >= 10 * length, $sformatf("lane %0d sent only %0d samples of its context", l, watch_sent[l]));
    end

    order_on = 0;
    for (int c = 0; c < 2; c++) wr(ctx_reg(c, C_CONTROL), 32'h0);
    clear_port_counters(0);
    clear_port_counters(1);
    wr(R_SYNC_BFN, 32'h5A5);
    #(BF_NS * 2.0);
    sync_expected = 0;
    iq_check = 1;
  endtask

  // The sync's basic frame starts o core cycles after a natural one. The natural frame, when the
  // sync cuts it, keeps its own number, and exactly one X 0 follows in full.
  task automatic sync_after_frame_start();
    logic [27:0] fields = {12'h5A5, 8'h0, 8'h0};
    logic [27:0] next = {12'h5A5, 8'h0, 8'h1};
    longint base [6];
    longint cycle [6];
    int r;
    say("case frame sync 0 to 5 core cycles after a natural basic frame start");
    sync_expected = 1;

    // Each reference sync comes at one phase of the word grid, so the natural frame after it
    // starts at the same offset from its own start every time.
    for (int o = 0; o <= 5; o++) begin
      write_control(control_bits | 32'h0001_0000);
      do @(negedge core_clk); while (core_cycles % 3 != 0);
      pulse_sync(base[o]);
      write_control(control_bits | 32'h0001_0000);
      while (core_cycles < base[o] + CORE_PER_BF + o - 1) @(posedge core_clk);
      pulse_sync(cycle[o]);
      while (core_cycles < cycle[o] + CORE_PER_BF + 12) @(posedge core_clk);
    end
    #(BF_NS * 1.2);
    sync_expected = 0;

    for (int l = 0; l < 2; l++) begin
      for (int o = 0; o <= 5; o++) begin
        string seen;
        r = -1;
        foreach (bf_log[l][i]) begin
          if (bf_log[l][i].cycle > base[o] && frame_fields(bf_log[l][i].frame) == fields) begin
            r = i;
            break;
          end
        end
        if (r < 0 || r + 3 >= bf_log[l].size()) begin
          fail($sformatf("lane %0d sent too few frames after the syncs %0d cycles apart", l, cycle[o] - base[o]));
          continue;
        end
        seen = "";
        for (int j = 0; j <= 3; j++)
          seen = {seen, $sformatf(" X %0d (%0d words)", frame_fields(bf_log[l][r + j].frame) & 8'hFF,
                                  r + j + 1 < bf_log[l].size() ? bf_log[l][r + j + 1].prev_words : -1)};
        if (frame_fields(bf_log[l][r + 1].frame) == next)
          check(frame_fields(bf_log[l][r + 2].frame) == fields && frame_fields(bf_log[l][r + 3].frame) == next &&
                bf_log[l][r + 3].prev_words == lane_words(0),
                $sformatf("lane %0d, syncs %0d cycles apart: cut frame then%s", l, cycle[o] - base[o], seen));
        else
          check(frame_fields(bf_log[l][r + 1].frame) == fields && frame_fields(bf_log[l][r + 2].frame) == next &&
                bf_log[l][r + 2].prev_words == lane_words(0),
                $sformatf("lane %0d, syncs %0d cycles apart:%s", l, cycle[o] - base[o], seen));
        if (l == 0) say($sformatf("syncs %0d cycles apart, lane 0 sends%s", cycle[o] - base[o], seen));
      end
    end
  endtask

  // core clock against the CPRI clocks
  task automatic dr_timing_phase(string name, real frames, real expected_ppm);
    logic [31:0] v;
    int fill_lo = 99, fill_hi = -1;
    real end_at;
    real ppm_sum = 0;
    int ppm_count = 0;
    real ppm_mean;
    phase_min = '{64'h7FFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF};
    phase_max = '{-64'h7FFF_FFFF_FFFF, -64'h7FFF_FFFF_FFFF};
    end_at = bf_now() + frames;
    while (bf_now() < end_at) begin
      if (bf_now() > end_at - frames * 0.5) begin
        phase_on = 1;
        ppm_sum += pll_ppm() - pll_offset_ppm;
        ppm_count++;
      end
      rd(R_LANE_FILL, v);
      for (int l = 0; l < 2; l++) begin
        int fill = int'(l ? v[12:8] : v[4:0]);
        if (fill < fill_lo) fill_lo = fill;
        if (fill > fill_hi) fill_hi = fill;
      end
      wait_bf(bf_now() + 2.0);
    end
    phase_on = 0;
    ppm_mean = ppm_sum / real'(ppm_count);
    rd(R_STATUS, v);
    check(v[ST_LANE0_UNDER] == 0 && v[ST_LANE1_UNDER] == 0, $sformatf("%s: STATUS %08h shows a lane underrun", name, v));
    say($sformatf("%s: fill %0d to %0d, frame start phase %0d..%0d and %0d..%0d core cycles, PLL word %0.1f ppm",
                  name, fill_lo, fill_hi, phase_min[0], phase_max[0], phase_min[1], phase_max[1], ppm_mean));
    check(fill_lo >= 2 && fill_hi <= 13, $sformatf("%s: LANE_FILL from %0d to %0d", name, fill_lo, fill_hi));
    for (int l = 0; l < 2; l++)
      check(phase_max[l] - phase_min[l] <= 10,
            $sformatf("%s: lane %0d frame start moves over %0d core cycles", name, l, phase_max[l] - phase_min[l]));
    check(ppm_mean > expected_ppm * 0.7 && ppm_mean < expected_ppm * 1.3,
          $sformatf("%s: PLL word gives %0.1f ppm, %0.1f ppm needed", name, ppm_mean, expected_ppm));
  endtask

  task automatic test_dr_timing();
    logic [31:0] v;
    light_plan(560);
    rd(R_LANE_FILL, v);
    say($sformatf("fills at start %0d and %0d", v[4:0], v[12:8]));
    wr(R_PLL_GAINS, {19'h0, 5'd14, 3'h0, 5'd20});
    pll_follow = 1;
    write_control(32'h200);
    wait_bf(bf_now() + 2.0);
    rd(R_PLL_GAINS, v);
    say($sformatf("FILL_TARGET %0d", v[20:16]));

    say("case R1 PLL model starts 300 ppm slow, the PLL loop alone holds the fill");
    pll_offset_ppm = -300.0;
    dr_timing_phase("R1 PLL off frequency", 250.0, 300.0);

    say("case DR1 core clock 300 ppm fast, the PLL loop brings the lanes to the timer");
    pll_offset_ppm = 0.0;
    core_ppm = 300.0;
    dr_timing_phase("DR1 core clock offset", 250.0, 300.0);
    foreach (streams[i]) streams[i].stop = 1;
    plan_finish();
  endtask

  // pool cases
  task automatic test_dr_pool();
    stream st;
    int ones = (contexts > 16 ? 16 : contexts) - 4;
    int lane0 = ones > 8 ? 8 : ones;
    int pair = ones;
    int writer = ones + 2;
    int late = ones + 3;
    say($sformatf("case DR2 %0d adjacent one-sample containers on lane 0, %0d on lane 1", lane0, ones - lane0));
    say($sformatf("case DR3 one-sample contexts read one bank sequence while context %0d writes every bank", writer));
    region_next = 0;
    for (int c = 0; c < lane0; c++) plan_add(c, 0, 20 + c, 1, 1, 8, 10 * c, 20.0);
    for (int c = lane0; c < ones; c++) plan_add(c, 1, 40 + (c - lane0), 1, 1, 8, 10 * c, 20.0);
    say("case DR2 two containers sharing a lane word");
    plan_add(pair, 1, 80, 11, 11, 6, 7000, 10.0);
    plan_add(pair + 1, 1, 91, 9, 9, 6, 7100, 11.0);
    plan_add(writer, 0, 100, 40, 10, 8, 65533, 4.5);
    say("case DR6 lost SEQ_ID 7, swapped 8 and 9");
    say("case R6 start SEQ_ID 65530 across the wrap");
    plan_add(late, 1, 120, 30, 15, 8, 65530, 7.0);
    plan_start(90);
    st = find_stream(late);
    st.skip[13] = 1;
    st.early[14] = 15;
    st.skip[15] = 1;
    start_streams();
    wait_streams();
    #(BF_NS * 2);
    say($sformatf("context %0d in the model: %0d messages, %0d sequence errors, %0d underruns",
                  late, st.session.messages, st.session.seq_errors, st.session.underruns));
    check(st.session.seq_errors == 3 && st.session.underruns >= 1,
          $sformatf("model of context %0d does not see the lost and swapped messages", late));
    plan_finish();
  endtask

  // watchdog
  real watchdog_ns = 400000.0;
  initial begin : watchdog
    #(1.0);
    if ($test$plusargs("air_sync")) watchdog_ns = 25000000.0;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  // test selection
  initial begin : main
    real period;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    model = new(16);
    void'($urandom(test_name.len() * 7919 + 17));
    phase_min = '{64'h7FFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF};
    phase_max = '{-64'h7FFF_FFFF_FFFF, -64'h7FFF_FFFF_FFFF};
    say($sformatf("core clock period %0.6f ns", core_period));
    fork
      eth_sender(0);
      eth_sender(1);
    join_none
    bring_up(test_name == "resets_together");
    case (test_name)
      "workload_opt10": workload(0, 60);
      "workload_opt7":  workload(1, 60);
      "option_switch":  test_option_switch();
      "resets_alone":   test_resets_alone();
      "resets_together": test_resets_together();
      "errors":         test_errors();
      "regs":           test_regs();
      "servo":          test_servo();
      "servo_reseed":   test_servo_reseed();
      "frame_sync":     test_frame_sync();
      "dr_timing":      test_dr_timing();
      "dr_pool":        test_dr_pool();
      default: fail({"no test named ", test_name});
    endcase
    if (model.ambiguous_count() != 0) fail($sformatf("%0d model outcomes too close to call", model.ambiguous_count()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
