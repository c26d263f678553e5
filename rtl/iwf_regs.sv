// Register file and counters

module iwf_regs #(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           reg_req,
  input  logic                           reg_we,
  input  logic [11:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,
  output logic                           reg_err,

  output logic [NUM_CONTEXTS-1:0]        ctx_enable,
  output logic [NUM_CONTEXTS-1:0]        ctx_lane,
  output logic [NUM_CONTEXTS-1:0][15:0]  ctx_eaxc,
  output logic [NUM_CONTEXTS-1:0][10:0]  ctx_base,
  output logic [NUM_CONTEXTS-1:0][6:0]   ctx_msg_len,
  output logic [NUM_CONTEXTS-1:0][5:0]   ctx_slots,
  output logic [NUM_CONTEXTS-1:0][15:0]  ctx_start_seq,
  output logic [NUM_CONTEXTS-1:0][27:0]  ctx_air_time,
  output logic [NUM_CONTEXTS-1:0][7:0]   ctx_cont_pos,
  output logic [NUM_CONTEXTS-1:0][7:0]   ctx_cont_len,

  output logic                           opt7_req,
  output logic                           sync_arm,
  output logic [11:0]                    sync_bfn,
  output logic [31:0]                    inc_nominal,
  output logic                           servo_enable,
  output logic [31:0]                    servo_window,
  output logic [4:0]                     servo_kp_shift,
  output logic [4:0]                     servo_ki_shift,
  output logic [4:0]                     servo_est_shift,
  output logic [2:0]                     servo_reseed_shift,
  output logic                           pll_enable,
  output logic [31:0]                    pll_nominal,
  output logic [4:0]                     pll_kp_shift,
  output logic [4:0]                     pll_ki_shift,

  input  logic                           opt7_active,
  input  logic                           switch_busy,
  input  logic [1:0]                     lane_running,
  input  logic [1:0]                     lane_underrun,
  input  logic                           servo_locked,
  input  logic                           sync_armed,
  input  logic [31:0]                    time_ns,
  input  logic [7:0]                     bf_x,
  input  logic [7:0]                     hfn,
  input  logic [11:0]                    bfn,
  input  logic signed [23:0]             trim,
  input  logic [31:0]                    servo_delay,
  input  logic [31:0]                    pll_word,
  input  logic [4:0]                     pll_fill_target,
  input  logic [4:0]                     lane0_fill,
  input  logic [4:0]                     lane1_fill,
  input  logic [NUM_CONTEXTS-1:0][15:0]  ref_seq,
  input  logic [NUM_CONTEXTS-1:0][4:0]   ref_slot,
  input  logic [NUM_CONTEXTS-1:0][1:0]   ctx_phase,

  input  logic [1:0]                     ev_rx_frame,
  input  logic [1:0]                     ev_rx_bad,
  input  logic [1:0]                     ev_rx_dropped,
  input  logic [1:0]                     ev_rx_unknown,
  input  logic [1:0][7:0]                ev_rx_overflow,
  input  logic                           ev_servo_sample,
  input  logic                           ev_servo_outlier,
  input  logic                           ev_servo_reseed,
  input  logic [NUM_CONTEXTS-1:0]        ev_msg,
  input  logic [NUM_CONTEXTS-1:0]        ev_seqerr,
  input  logic [NUM_CONTEXTS-1:0]        ev_overrun_wr,
  input  logic [NUM_CONTEXTS-1:0]        ev_overrun_late,
  input  logic [NUM_CONTEXTS-1:0]        ev_underrun
);

  import iwf_pkg::*;

  localparam int N = NUM_CONTEXTS;

  // pages of 16 words, from address bits 11:6
  localparam logic [5:0] PAGE_GLOBAL = 6'd0;
  localparam logic [5:0] PAGE_PORT   = 6'd1;
  localparam logic [5:0] PAGE_LANE   = 6'd2;
  localparam int         PAGE_CTX    = 16;

  // global page
  localparam int W_ID             = 0;
  localparam int W_CONTROL        = 1;
  localparam int W_STATUS         = 2;
  localparam int W_SYNC_BFN       = 3;
  localparam int W_TIME_NS        = 4;
  localparam int W_FRAME          = 5;
  localparam int W_INC_NOMINAL    = 6;
  localparam int W_TRIM           = 7;
  localparam int W_SERVO_WINDOW   = 8;
  localparam int W_SERVO_GAINS    = 9;
  localparam int W_SERVO_DELAY    = 10;
  localparam int W_SERVO_SAMPLES  = 11;
  localparam int W_SERVO_OUTLIERS = 12;
  localparam int W_PLL_NOMINAL    = 13;
  localparam int W_PLL_GAINS      = 14;
  localparam int W_PLL_WORD       = 15;

  // lane page
  localparam logic [3:0] W_SERVO_RESEEDS = 4'd1;

  // port page, port P at word 8 x P
  localparam int RX_FRAMES   = 0;
  localparam int RX_BAD      = 1;
  localparam int RX_DROPPED  = 2;
  localparam int RX_OVERFLOW = 3;
  localparam int RX_UNKNOWN  = 4;

  // context pages
  localparam int W_CTX_CONTROL   = 0;
  localparam int W_CTX_REGION    = 1;
  localparam int W_CTX_START     = 2;
  localparam int W_CTX_AIR_TIME  = 3;
  localparam int W_CTX_CONTAINER = 4;
  localparam int W_CTX_STATE     = 5;
  localparam int W_CTX_COUNT     = 8;

  // context counters, from word 8
  localparam int CNT_MESSAGES   = 0;
  localparam int CNT_SEQ_ERRORS = 1;
  localparam int CNT_OVERRUNS   = 2;
  localparam int CNT_UNDERRUNS  = 3;

  // words present and words read-only, one bit per word of a page
  localparam logic [15:0] GLOBAL_READ_ONLY = 16'h84B5;
  localparam logic [15:0] PORT_WORDS       = 16'h1F1F;
  localparam logic [15:0] CTX_WORDS        = 16'h0F3F;
  localparam logic [15:0] CTX_READ_ONLY    = 16'h0020;

  localparam logic [15:0] ID_CODE    = 16'h4957;
  localparam logic [7:0]  ID_VERSION = 8'd2;

  // decode
  logic [5:0]   page;
  logic [3:0]   word;
  logic         hit_global;
  logic         hit_port;
  logic         hit_lane;
  logic         hit_reseeds;
  logic [N-1:0] hit_ctx;
  logic         read_only;
  logic         access_ok;

  assign page = reg_addr[11:6];
  assign word = reg_addr[5:2];

  assign hit_global = page == PAGE_GLOBAL;
  assign hit_port   = page == PAGE_PORT && PORT_WORDS[word];
  assign hit_lane   = page == PAGE_LANE && word == 4'd0;
  assign hit_reseeds = page == PAGE_LANE && word == W_SERVO_RESEEDS;

  for (genvar c = 0; c < N; c++) begin : g_hit
    assign hit_ctx[c] = page == 6'(PAGE_CTX + c) && CTX_WORDS[word];
  end

  assign read_only = (hit_global && GLOBAL_READ_ONLY[word]) || hit_lane || (hit_ctx != '0 && CTX_READ_ONLY[word]);
  assign access_ok = reg_addr[1:0] == 2'b00 && (hit_global || hit_port || hit_lane || hit_reseeds || hit_ctx != '0) &&
                     !(reg_we && read_only);

  // Register the selects one-hot and cleared on an error. Each context word
  // gets its own select, so that no select drives more than one word in the
  // access cycle.
  logic               access;
  logic               access_write;
  logic               access_err;
  logic [15:0]        word_sel;
  logic               sel_global;
  logic               sel_port;
  logic               sel_lane;
  logic               sel_reseeds;
  logic [N-1:0][15:0] sel_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access       <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access       <= reg_req;
      access_write <= reg_req && reg_we && access_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      access_err <= !access_ok;
      word_sel   <= 16'(1) << word;
      sel_global <= hit_global && access_ok;
      sel_port   <= hit_port && access_ok;
      sel_lane   <= hit_lane && access_ok;
      sel_reseeds <= hit_reseeds && access_ok;
      for (int c = 0; c < N; c++) begin
        sel_ctx[c] <= {16{hit_ctx[c] && access_ok}} & CTX_WORDS & (16'(1) << word);
      end
    end
  end

  // write strobes in the access cycle
  logic [15:0]        global_write;
  logic               reseed_clear;
  logic [1:0][4:0]    port_write;
  logic [N-1:0][15:0] ctx_write;

  assign global_write  = {16{access_write && sel_global}} & word_sel;
  assign reseed_clear  = access_write && sel_reseeds;
  assign port_write[0] = {5{access_write && sel_port}} & word_sel[4:0];
  assign port_write[1] = {5{access_write && sel_port}} & word_sel[12:8];

  for (genvar c = 0; c < N; c++) begin : g_write
    assign ctx_write[c] = {16{access_write}} & sel_ctx[c];
  end

  // The reset is part of each register's enable, because the clock gate pass
  // in synthesis skips flops whose synchronous reset acts without the enable.

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || global_write[W_CONTROL]) begin
      if (!rst_n) begin
        opt7_req     <= 1'b0;
        servo_enable <= 1'b0;
        pll_enable   <= 1'b0;
      end else begin
        opt7_req     <= reg_wdata[0];
        servo_enable <= reg_wdata[8];
        pll_enable   <= reg_wdata[9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_arm <= 1'b0;
    end else begin
      sync_arm <= global_write[W_CONTROL] && reg_wdata[16];
    end
  end

  // frame timer and servo settings
  always_ff @(posedge clk) begin
    if (!rst_n || global_write[W_SYNC_BFN]) begin
      if (!rst_n) begin
        sync_bfn <= '0;
      end else begin
        sync_bfn <= reg_wdata[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || global_write[W_INC_NOMINAL]) begin
      if (!rst_n) begin
        inc_nominal <= INC_NOMINAL;
      end else begin
        inc_nominal <= reg_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || global_write[W_SERVO_WINDOW]) begin
      if (!rst_n) begin
        servo_window <= 32'd1000;
      end else begin
        servo_window <= reg_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || global_write[W_SERVO_GAINS]) begin
      if (!rst_n) begin
        servo_kp_shift     <= 5'd4;
        servo_ki_shift     <= 5'd8;
        servo_est_shift    <= 5'd3;
        servo_reseed_shift <= 3'd3;
      end else begin
        servo_kp_shift     <= reg_wdata[4:0];
        servo_ki_shift     <= reg_wdata[12:8];
        servo_est_shift    <= reg_wdata[20:16];
        servo_reseed_shift <= reg_wdata[26:24];
      end
    end
  end

  // PLL settings
  always_ff @(posedge clk) begin
    if (!rst_n || global_write[W_PLL_NOMINAL]) begin
      if (!rst_n) begin
        pll_nominal <= 32'h80000000;
      end else begin
        pll_nominal <= reg_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || global_write[W_PLL_GAINS]) begin
      if (!rst_n) begin
        pll_kp_shift <= 5'd4;
        pll_ki_shift <= 5'd0;
      end else begin
        pll_kp_shift <= reg_wdata[4:0];
        pll_ki_shift <= reg_wdata[12:8];
      end
    end
  end

  // A write loads the event amount of the same cycle instead of zero, so the
  // event that meets the clear is still counted.
  logic [1:0][31:0]        servo_count;
  logic [1:0][4:0][31:0]   port_count;
  logic [N-1:0][3:0][31:0] ctx_count;

  // servo counters
  for (genvar k = 0; k < 2; k++) begin : g_servo_count
    logic clear;
    logic event_bit;

    assign clear     = global_write[W_SERVO_SAMPLES + k];
    assign event_bit = k == 0 ? ev_servo_sample : ev_servo_outlier;

    always_ff @(posedge clk) begin
      if (!rst_n || clear || event_bit) begin
        if (!rst_n) begin
          servo_count[k] <= '0;
        end else if (clear) begin
          servo_count[k] <= 32'(event_bit);
        end else begin
          servo_count[k] <= servo_count[k] + 32'd1;
        end
      end
    end
  end

  // re-seed counter on the lane page
  logic [31:0] reseed_count;

  always_ff @(posedge clk) begin
    if (!rst_n || reseed_clear || ev_servo_reseed) begin
      if (!rst_n) begin
        reseed_count <= '0;
      end else if (reseed_clear) begin
        reseed_count <= 32'(ev_servo_reseed);
      end else begin
        reseed_count <= reseed_count + 32'd1;
      end
    end
  end

  // port counters
  for (genvar p = 0; p < 2; p++) begin : g_port_count
    logic [4:0][7:0] amount;

    assign amount[RX_FRAMES]   = 8'(ev_rx_frame[p]);
    assign amount[RX_BAD]      = 8'(ev_rx_bad[p]);
    assign amount[RX_DROPPED]  = 8'(ev_rx_dropped[p]);
    assign amount[RX_OVERFLOW] = ev_rx_overflow[p];
    assign amount[RX_UNKNOWN]  = 8'(ev_rx_unknown[p]);

    for (genvar k = 0; k < 5; k++) begin : g_count
      logic clear;

      assign clear = port_write[p][k];

      always_ff @(posedge clk) begin
        if (!rst_n || clear || amount[k] != '0) begin
          if (!rst_n) begin
            port_count[p][k] <= '0;
          end else if (clear) begin
            port_count[p][k] <= 32'(amount[k]);
          end else begin
            port_count[p][k] <= port_count[p][k] + 32'(amount[k]);
          end
        end
      end
    end
  end

  // context table and counters
  for (genvar c = 0; c < N; c++) begin : g_ctx
    logic [3:0][1:0] amount;

    always_ff @(posedge clk) begin
      if (!rst_n || ctx_write[c][W_CTX_CONTROL]) begin
        if (!rst_n) begin
          ctx_enable[c] <= 1'b0;
          ctx_lane[c]   <= 1'b0;
          ctx_eaxc[c]   <= '0;
        end else begin
          ctx_enable[c] <= reg_wdata[0];
          ctx_lane[c]   <= reg_wdata[1];
          ctx_eaxc[c]   <= reg_wdata[31:16];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || ctx_write[c][W_CTX_REGION]) begin
        if (!rst_n) begin
          ctx_base[c]    <= '0;
          ctx_msg_len[c] <= 7'd1;
          ctx_slots[c]   <= 6'd1;
        end else begin
          ctx_base[c]    <= reg_wdata[10:0];
          ctx_msg_len[c] <= reg_wdata[22:16];
          ctx_slots[c]   <= reg_wdata[29:24];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || ctx_write[c][W_CTX_START]) begin
        if (!rst_n) begin
          ctx_start_seq[c] <= '0;
        end else begin
          ctx_start_seq[c] <= reg_wdata[15:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || ctx_write[c][W_CTX_AIR_TIME]) begin
        if (!rst_n) begin
          ctx_air_time[c] <= '0;
        end else begin
          ctx_air_time[c] <= reg_wdata[27:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || ctx_write[c][W_CTX_CONTAINER]) begin
        if (!rst_n) begin
          ctx_cont_pos[c] <= '0;
          ctx_cont_len[c] <= '0;
        end else begin
          ctx_cont_pos[c] <= reg_wdata[7:0];
          ctx_cont_len[c] <= reg_wdata[23:16];
        end
      end
    end

    assign amount[CNT_MESSAGES]   = 2'(ev_msg[c]);
    assign amount[CNT_SEQ_ERRORS] = 2'(ev_seqerr[c]);
    assign amount[CNT_OVERRUNS]   = 2'(ev_overrun_wr[c]) + 2'(ev_overrun_late[c]);
    assign amount[CNT_UNDERRUNS]  = 2'(ev_underrun[c]);

    for (genvar k = 0; k < 4; k++) begin : g_count
      logic clear;

      assign clear = ctx_write[c][W_CTX_COUNT + k];

      always_ff @(posedge clk) begin
        if (!rst_n || clear || amount[k] != '0) begin
          if (!rst_n) begin
            ctx_count[c][k] <= '0;
          end else if (clear) begin
            ctx_count[c][k] <= 32'(amount[k]);
          end else begin
            ctx_count[c][k] <= ctx_count[c][k] + 32'(amount[k]);
          end
        end
      end
    end
  end

  // read words
  logic [15:0][31:0]  global_word;
  logic [15:0][31:0]  port_word;
  logic [31:0]        lane_word;
  logic [N-1:0][31:0] ctx_read;

  always_comb begin
    global_word                   = '0;
    global_word[W_ID]             = {ID_CODE, ID_VERSION, 8'(N)};
    global_word[W_CONTROL]        = {15'd0, sync_armed, 6'd0, pll_enable, servo_enable, 7'd0, opt7_req};
    global_word[W_STATUS]         = {23'd0, servo_locked, 2'd0, lane_underrun, lane_running, switch_busy, opt7_active};
    global_word[W_SYNC_BFN]       = {20'd0, sync_bfn};
    global_word[W_TIME_NS]        = time_ns;
    global_word[W_FRAME]          = {4'd0, bfn, hfn, bf_x};
    global_word[W_INC_NOMINAL]    = inc_nominal;
    global_word[W_TRIM]           = 32'(trim);
    global_word[W_SERVO_WINDOW]   = servo_window;
    global_word[W_SERVO_GAINS]    = {5'd0, servo_reseed_shift, 3'd0, servo_est_shift, 3'd0, servo_ki_shift, 3'd0, servo_kp_shift};
    global_word[W_SERVO_DELAY]    = servo_delay;
    global_word[W_SERVO_SAMPLES]  = servo_count[0];
    global_word[W_SERVO_OUTLIERS] = servo_count[1];
    global_word[W_PLL_NOMINAL]    = pll_nominal;
    global_word[W_PLL_GAINS]      = {11'd0, pll_fill_target, 3'd0, pll_ki_shift, 3'd0, pll_kp_shift};
    global_word[W_PLL_WORD]       = pll_word;
  end

  assign port_word[4:0]   = port_count[0];
  assign port_word[7:5]   = '0;
  assign port_word[12:8]  = port_count[1];
  assign port_word[15:13] = '0;

  assign lane_word = {19'd0, lane1_fill, 3'd0, lane0_fill};

  for (genvar c = 0; c < N; c++) begin : g_ctx_read
    logic [15:0][31:0] words;

    assign words[W_CTX_CONTROL]   = {ctx_eaxc[c], 14'd0, ctx_lane[c], ctx_enable[c]};
    assign words[W_CTX_REGION]    = {2'd0, ctx_slots[c], 1'b0, ctx_msg_len[c], 5'd0, ctx_base[c]};
    assign words[W_CTX_START]     = {16'd0, ctx_start_seq[c]};
    assign words[W_CTX_AIR_TIME]  = {4'd0, ctx_air_time[c]};
    assign words[W_CTX_CONTAINER] = {8'd0, ctx_cont_len[c], 8'd0, ctx_cont_pos[c]};
    assign words[W_CTX_STATE]     = {6'd0, ctx_phase[c], 3'd0, ref_slot[c], ref_seq[c]};
    assign words[7:6]             = '0;
    assign words[11:8]            = ctx_count[c];
    assign words[15:12]           = '0;

    always_comb begin
      ctx_read[c] = '0;
      for (int w = 0; w < 16; w++) begin
        ctx_read[c] = ctx_read[c] | ({32{sel_ctx[c][w]}} & words[w]);
      end
    end
  end

  // Read in two steps to keep each AND-OR short. The access cycle ORs the
  // global pages and each group of eight contexts, and the next cycle ORs the
  // groups.
  localparam int GROUP  = 8;
  localparam int GROUPS = (N + GROUP - 1) / GROUP;

  logic [31:0]             page_read;
  logic [31:0]             page_part;
  logic [GROUPS-1:0][31:0] group_part;
  logic                    part_valid;
  logic [31:0]             answer;

  always_comb begin
    page_read = {32{sel_lane}} & lane_word;
    for (int w = 0; w < 16; w++) begin
      page_read = page_read | ({32{sel_global && word_sel[w]}} & global_word[w]);
      page_read = page_read | ({32{sel_port && word_sel[w]}} & port_word[w]);
    end
    page_read = page_read | ({32{sel_reseeds}} & reseed_count);
  end

  always_ff @(posedge clk) begin
    if (access) begin
      page_part <= page_read;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [31:0] read;

    always_comb begin
      read = '0;
      for (int c = g * GROUP; c < N && c < (g + 1) * GROUP; c++) begin
        read = read | ctx_read[c];
      end
    end

    always_ff @(posedge clk) begin
      if (access) begin
        group_part[g] <= read;
      end
    end
  end

  always_comb begin
    answer = page_part;
    for (int g = 0; g < GROUPS; g++) begin
      answer = answer | group_part[g];
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      reg_ack    <= 1'b0;
    end else begin
      part_valid <= access;
      reg_ack    <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      reg_rdata <= answer;
      reg_err   <= access_err;
    end
  end

  // The access cycle still uses reg_wdata and the answer uses access_err, both
  // held until the next reg_req.
  one_access: assert property (@(posedge clk) disable iff (!rst_n) !(reg_req && (access || part_valid || reg_ack)))
    else $error("reg_req during a register access");

endmodule
