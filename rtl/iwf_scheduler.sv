// Playout state and deadline-ordered prefetch

module iwf_scheduler #(
  parameter int NUM_CONTEXTS = 16,
  localparam int CTX_W = $clog2(NUM_CONTEXTS)
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           bf_start,
  input  logic [7:0]                     bf_x,
  input  logic [7:0]                     hfn,
  input  logic [11:0]                    bfn,

  input  logic [NUM_CONTEXTS-1:0]        ctx_enable,
  input  logic [NUM_CONTEXTS-1:0][10:0]  ctx_base,
  input  logic [NUM_CONTEXTS-1:0][6:0]   ctx_msg_len,
  input  logic [NUM_CONTEXTS-1:0][5:0]   ctx_slots,
  input  logic [NUM_CONTEXTS-1:0][15:0]  ctx_start_seq,
  input  logic [NUM_CONTEXTS-1:0][27:0]  ctx_air_time,

  input  logic                           commit_req_valid,
  input  logic [CTX_W-1:0]               commit_req_ctx,
  input  logic [4:0]                     commit_req_slot,
  input  logic [15:0]                    commit_req_seq,

  output logic [NUM_CONTEXTS-1:0][15:0]  ref_seq,
  output logic [NUM_CONTEXTS-1:0][4:0]   ref_slot,
  output logic [NUM_CONTEXTS-1:0]        slot_open,
  output logic [NUM_CONTEXTS-1:0][31:0]  committed,

  output logic                           rd_req_valid,
  output logic [CTX_W-1:0]               rd_req_ctx,
  output logic [10:0]                    rd_req_addr,
  output logic                           rd_req_zero,
  input  logic [NUM_CONTEXTS-1:0][1:0]   buf_words,
  input  logic                           wr_wait_valid,
  input  logic [2:0]                     wr_wait_bank,
  output logic [NUM_CONTEXTS-1:0]        buf_clear,

  output logic [NUM_CONTEXTS-1:0]        ctx_playing,
  output logic [NUM_CONTEXTS-1:0][1:0]   ctx_phase,

  output logic [NUM_CONTEXTS-1:0]        ev_msg,
  output logic [NUM_CONTEXTS-1:0]        ev_overrun_late,
  output logic [NUM_CONTEXTS-1:0]        ev_underrun
);

  import iwf_pkg::MAX_SLOTS;
  import iwf_pkg::SEQ_W;
  import iwf_pkg::SLOT_W;
  import iwf_pkg::MSGLEN_W;
  import iwf_pkg::POOL_AW;

  localparam int N = NUM_CONTEXTS;

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_WAIT  = 2'd1;
  localparam logic [1:0] PHASE_AHEAD = 2'd2;
  localparam logic [1:0] PHASE_PLAY  = 2'd3;

  localparam logic [7:0] LAST_HFN = 8'd149;

  // Isolate the lowest set bit with a log-depth prefix OR.
  function automatic logic [N-1:0] lowest_set(input logic [N-1:0] x);
    logic [N-1:0] seen;
    seen = x;
    for (int span = 1; span < N; span = span * 2) begin
      seen = seen | (seen << span);
    end
    return x & ~(seen << 1);
  endfunction

  // next basic frame number
  logic        x_wrap;
  logic        hfn_wrap;
  logic [27:0] next_frame;

  assign x_wrap   = (bf_x == 8'hFF);
  assign hfn_wrap = x_wrap && (hfn == LAST_HFN);

  assign next_frame[7:0]   = bf_x + 8'd1;
  assign next_frame[15:8]  = hfn_wrap ? 8'd0 : hfn + {7'd0, x_wrap};
  assign next_frame[27:16] = bfn + {11'd0, hfn_wrap};

  // per-context state seen by the pick and commit stages
  logic [N-1:0]        reading;
  logic [N-1:0]        playing;
  logic [N-1:0]        bank_free;
  logic [N-1:0]        active;
  logic [N-1:0]        zero_now;
  logic [N-1:0]        closed_q;
  logic [N-1:0][POOL_AW-1:0] read_addr;

  // prefetch need classes, one cycle behind buf_words
  logic [N-1:0] need0_q;
  logic [N-1:0] need1_q;
  logic [N-1:0] need2_q;
  logic [N-1:0] issued_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need0_q <= '0;
      need1_q <= '0;
      need2_q <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        need0_q[c] <= (buf_words[c] == 2'd0) && !issued_q[c];
        need1_q[c] <= (buf_words[c] == 2'd1) ? !issued_q[c] : (buf_words[c] == 2'd0) && issued_q[c];
        need2_q[c] <= (buf_words[c] == 2'd2) ? !issued_q[c] : (buf_words[c] == 2'd1) && issued_q[c];
      end
    end
  end

  // Shift each class by the read issued this cycle, which buf_words does not count yet.
  logic [N-1:0] need0;
  logic [N-1:0] need1;
  logic [N-1:0] need2;
  logic [N-1:0] pick;

  assign need0 = reading & bank_free & need0_q & ~issued_q;
  assign need1 = reading & bank_free & ((need1_q & ~issued_q) | (need0_q & issued_q));
  assign need2 = reading & bank_free & ((need2_q & ~issued_q) | (need1_q & issued_q));

  // Serve playing contexts before those reading ahead, because a context that
  // starts reading ahead holds fewer words than one that plays at full rate
  // and would otherwise win the tie.
  always_comb begin
    if (|(need0 & playing)) begin
      pick = lowest_set(need0 & playing);
    end else if (|(need1 & playing)) begin
      pick = lowest_set(need1 & playing);
    end else if (|(need2 & playing)) begin
      pick = lowest_set(need2 & playing);
    end else if (|need0) begin
      pick = lowest_set(need0);
    end else if (|need1) begin
      pick = lowest_set(need1);
    end else begin
      pick = lowest_set(need2);
    end
  end

  // register the read request
  logic [CTX_W-1:0] pick_ctx;
  logic [POOL_AW-1:0] pick_addr;
  logic             pick_zero;

  always_comb begin
    pick_ctx  = '0;
    pick_addr = '0;
    pick_zero = 1'b0;
    for (int c = 0; c < N; c++) begin
      pick_ctx  = pick_ctx | ({CTX_W{pick[c]}} & CTX_W'(c));
      pick_addr = pick_addr | ({POOL_AW{pick[c]}} & read_addr[c]);
      pick_zero = pick_zero | (pick[c] & zero_now[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      issued_q     <= '0;
    end else begin
      rd_req_valid <= |pick;
      issued_q     <= pick;
    end
  end

  always_ff @(posedge clk) begin
    rd_req_ctx  <= pick_ctx;
    rd_req_addr <= pick_addr;
    rd_req_zero <= pick_zero;
  end

  // commit stage 1, land the request
  logic             c1_valid;
  logic [N-1:0]     c1_sel;
  logic [SLOT_W-1:0] c1_slot;
  logic [SEQ_W-1:0]  c1_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= commit_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      c1_sel[c] <= (commit_req_ctx == CTX_W'(c));
    end
    c1_slot <= commit_req_slot;
    c1_seq  <= commit_req_seq;
  end

  // commit stage 2, distance from the reference
  logic [SEQ_W-1:0] c1_ref_seq;
  logic [5:0]  c1_slots;
  logic        c1_active;

  always_comb begin
    c1_ref_seq = '0;
    c1_slots   = '0;
    c1_active  = 1'b0;
    for (int c = 0; c < N; c++) begin
      c1_ref_seq = c1_ref_seq | ({SEQ_W{c1_sel[c]}} & ref_seq[c]);
      c1_slots   = c1_slots | ({6{c1_sel[c]}} & ctx_slots[c]);
      c1_active  = c1_active | (c1_sel[c] & active[c]);
    end
  end

  logic         c2_valid;
  logic [N-1:0] c2_sel;
  logic [SLOT_W-1:0] c2_slot;
  logic [SEQ_W-1:0]  c2_dist;
  logic [5:0]   c2_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid && c1_active;
    end
  end

  always_ff @(posedge clk) begin
    c2_sel   <= c1_sel;
    c2_slot  <= c1_slot;
    c2_dist  <= c1_seq - c1_ref_seq;
    c2_slots <= c1_slots;
  end

  // commit stage 3, accept or reject against the state of this cycle
  logic c2_closed;
  logic c2_open;
  logic c2_live;

  always_comb begin
    c2_closed = 1'b0;
    c2_open   = 1'b0;
    c2_live   = 1'b0;
    for (int c = 0; c < N; c++) begin
      c2_closed = c2_closed | (c2_sel[c] & closed_q[c]);
      c2_open   = c2_open | (c2_sel[c] & (slot_open[c] | pick[c]));
      c2_live   = c2_live | (c2_sel[c] & ctx_enable[c] & active[c]);
    end
  end

  // A slot that closed last cycle has moved the reference on by one since the distance was taken.
  logic           dist_small;
  logic           dist_below;
  logic           dist_equal;
  logic           dist_zero;
  logic           dist_one;
  logic           in_window;
  logic           at_ref;
  logic           accept;
  logic           reject;
  logic [MAX_SLOTS-1:0] slot_bit;

  assign dist_small = (c2_dist[15:6] == 10'd0);
  assign dist_below = (c2_dist[5:0] < c2_slots);
  assign dist_equal = (c2_dist[5:0] == c2_slots);
  assign dist_zero  = (c2_dist == SEQ_W'(0));
  assign dist_one   = (c2_dist == SEQ_W'(1));

  assign in_window = dist_small && (c2_closed ? !dist_zero && (dist_below || dist_equal) : dist_below);
  assign at_ref    = c2_closed ? dist_one : dist_zero;
  assign accept    = c2_valid && c2_live && in_window && !(at_ref && c2_open);
  assign reject    = c2_valid && c2_live && !accept;
  assign slot_bit  = MAX_SLOTS'(1) << c2_slot;

  // per-context playout state
  for (genvar c = 0; c < N; c++) begin : g_ctx
    logic [1:0]  phase_q;
    logic [SEQ_W-1:0]     seq_q;
    logic [SLOT_W-1:0]    slot_q;
    logic                 open_q;
    logic                 zero_q;
    logic [MAX_SLOTS-1:0] committed_q;
    logic [MSGLEN_W-1:0]  left_q;
    logic [POOL_AW-1:0]   addr_q;

    logic        rise;
    logic        fall;
    logic        ref_committed;
    logic        last;
    logic        wrap;
    logic        air_high;
    logic        air_due;
    logic        air_start;
    logic        close;
    logic [MAX_SLOTS-1:0] commit_set;
    logic [MAX_SLOTS-1:0] close_clear;

    assign rise          = ctx_enable[c] && (phase_q == PHASE_IDLE);
    assign fall          = !ctx_enable[c] && (phase_q != PHASE_IDLE);
    assign ref_committed = committed_q[slot_q];
    assign last          = (left_q == '0);
    assign wrap          = ({1'b0, slot_q} + 6'd1 == ctx_slots[c]);
    assign air_high      = (ctx_air_time[c][27:1] == next_frame[27:1]);
    assign air_due       = air_high && (ctx_air_time[c][0] == next_frame[0]);
    assign air_start     = bf_x[0] || (air_high && !ctx_air_time[c][0]);
    assign close         = pick[c] && last;
    assign commit_set    = (accept && c2_sel[c]) ? slot_bit : '0;
    assign close_clear   = close ? MAX_SLOTS'(1) << slot_q : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_q     <= PHASE_IDLE;
        seq_q       <= '0;
        slot_q      <= '0;
        open_q      <= 1'b0;
        zero_q      <= 1'b0;
        committed_q <= '0;
        left_q      <= '0;
        addr_q      <= '0;
      end else if (fall) begin
        phase_q     <= PHASE_IDLE;
        open_q      <= 1'b0;
        committed_q <= '0;
      end else if (rise) begin
        phase_q     <= PHASE_WAIT;
        seq_q       <= ctx_start_seq[c];
        slot_q      <= '0;
        open_q      <= 1'b0;
        committed_q <= '0;
        left_q      <= ctx_msg_len[c] - MSGLEN_W'(1);
        addr_q      <= ctx_base[c];
      end else begin
        committed_q <= (committed_q & ~close_clear) | commit_set;

        // step the phase at a basic frame start
        if (bf_start && phase_q == PHASE_WAIT && air_due) begin
          phase_q <= PHASE_AHEAD;
        end

        // A sync can cut the frame ahead of the air time short, so a context reading ahead plays
        // only from a frame that starts at its air time and otherwise waits again, holding its
        // buffer. A frame with an even X, as after a sync, is next_frame with bit 0 clear. One
        // with an odd X has been counted on from the frame ahead, so it is the air time.
        if (bf_start && phase_q == PHASE_AHEAD && air_start) begin
          phase_q <= PHASE_PLAY;
        end
        if (bf_start && phase_q == PHASE_AHEAD && !air_start && !air_due) begin
          phase_q <= PHASE_WAIT;
        end

        // open, step and close the reference slot
        if (pick[c]) begin
          if (!open_q) begin
            zero_q <= !ref_committed;
          end
          if (last) begin
            open_q <= 1'b0;
            seq_q  <= seq_q + SEQ_W'(1);
            slot_q <= wrap ? '0 : slot_q + SLOT_W'(1);
            left_q <= ctx_msg_len[c] - MSGLEN_W'(1);
            addr_q <= wrap ? ctx_base[c] : addr_q + POOL_AW'(1);
          end else begin
            open_q <= 1'b1;
            left_q <= left_q - MSGLEN_W'(1);
            addr_q <= addr_q + POOL_AW'(1);
          end
        end
      end
    end

    // events
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed_q[c]        <= 1'b0;
        buf_clear[c]       <= 1'b0;
        ev_underrun[c]     <= 1'b0;
        ev_msg[c]          <= 1'b0;
        ev_overrun_late[c] <= 1'b0;
      end else begin
        closed_q[c]        <= close;
        buf_clear[c]       <= fall;
        ev_underrun[c]     <= pick[c] && !open_q && !ref_committed;
        ev_msg[c]          <= accept && c2_sel[c];
        ev_overrun_late[c] <= reject && c2_sel[c];
      end
    end

    assign reading[c]   = phase_q[1] && ctx_enable[c];
    assign playing[c]   = phase_q == PHASE_PLAY;

    // Keep off the bank of a pool write that has waited, so the write goes next.
    assign bank_free[c] = !wr_wait_valid || read_addr[c][2:0] != wr_wait_bank;
    assign active[c]    = (phase_q != PHASE_IDLE);
    assign zero_now[c]  = open_q ? zero_q : !ref_committed;
    assign read_addr[c] = addr_q;

    assign ref_seq[c]     = seq_q;
    assign ref_slot[c]    = slot_q;
    assign slot_open[c]   = open_q;
    assign committed[c]   = committed_q;
    assign ctx_phase[c]   = phase_q;
    assign ctx_playing[c] = (phase_q == PHASE_PLAY);

    // invariant
    assert property (@(posedge clk) disable iff (!rst_n) !(bf_start && phase_q == PHASE_AHEAD && air_start) || ctx_air_time[c] == {bfn, hfn, bf_x})
      else $error("context %0d starts to play outside its air time", c);
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) (pick & (pick - 1'b1)) == '0)
    else $error("prefetch picked more than one context");

  assert property (@(posedge clk) disable iff (!rst_n) !rd_req_valid || buf_words[rd_req_ctx] != 2'd3)
    else $error("prefetch read for a full buffer of context %0d", rd_req_ctx);

  // A pick in the frame start that sends a context back to waiting lands one cycle later.
  assert property (@(posedge clk) disable iff (!rst_n) !rd_req_valid || ctx_phase[rd_req_ctx][1] || $past(bf_start))
    else $error("prefetch read for context %0d before it reads ahead", rd_req_ctx);

  assert property (@(posedge clk) disable iff (!rst_n) !(accept && reject))
    else $error("commit both accepted and rejected");

endmodule
