// Ingress record classifier

module iwf_classifier #(
  parameter int NUM_CONTEXTS = 16,
  localparam int CTX_W = $clog2(NUM_CONTEXTS)
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in0_valid,
  input  logic [65:0]                    in0_data,
  output logic                           in0_pop,
  input  logic                           in1_valid,
  input  logic [65:0]                    in1_data,
  output logic                           in1_pop,
  input  logic                           in0_abort,
  input  logic                           in1_abort,

  input  logic [NUM_CONTEXTS-1:0]        ctx_enable,
  input  logic [NUM_CONTEXTS-1:0][15:0]  ctx_eaxc,
  input  logic [NUM_CONTEXTS-1:0][6:0]   ctx_msg_len,

  output logic                           rec_valid,
  output logic                           rec_port,
  output logic [1:0]                     rec_kind,
  output logic [63:0]                    rec_data,
  output logic [CTX_W-1:0]               rec_ctx,
  input  logic                           rec_ready,

  output logic                           dm_valid,
  output logic                           dm_port,
  output logic [1:0]                     dm_kind,
  output logic [63:0]                    dm_data,

  output logic [1:0]                     ev_rx_frame,
  output logic [1:0]                     ev_rx_bad,
  output logic [1:0]                     ev_rx_dropped,
  output logic [1:0]                     ev_rx_unknown,
  output logic [1:0][7:0]                ev_rx_overflow
);

  import iwf_pkg::*;

  localparam int N = NUM_CONTEXTS;

  typedef enum logic [1:0] {
    MSG_IDLE,
    MSG_IQ,
    MSG_DM,
    MSG_SKIP
  } msg_state_t;

  // Every stage moves together, and only while the output register is free.
  logic advance;

  assign advance = !rec_valid || rec_ready;

  // port arbitration
  logic [1:0] request;
  logic       grant_port;
  logic       grant_abort;
  logic       last_port;

  assign request[0] = in0_valid || in0_abort;
  assign request[1] = in1_valid || in1_abort;

  // Alternate when both ports ask
  assign grant_port = request[1] && (!request[0] || !last_port);
  assign grant_abort = grant_port ? in1_abort : in0_abort;

  // An aborting port is never popped, so its FIFO side can flush freely.
  assign in0_pop = advance && request[0] && !grant_port && !in0_abort;
  assign in1_pop = advance && request[1] && grant_port && !in1_abort;

  // take stage
  logic        take_valid;
  logic        take_port;
  logic        take_abort;
  logic [1:0]  take_kind;
  logic [63:0] take_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      last_port <= 1'b0;
    end else if (advance) begin
      take_valid <= |request;
      if (|request) begin
        last_port <= grant_port;
      end
    end
  end

  // An abort takes its port's turn for as long as it lasts, as an end record with
  // status 0. Only the first one finds a message open, and the rest pass without effect.
  always_ff @(posedge clk) begin
    if (advance && |request) begin
      take_port <= grant_port;
      take_abort <= grant_abort;
      if (grant_abort) begin
        take_kind <= REC_END;
        take_data <= '0;
      end else if (grant_port) begin
        take_kind <= in1_data[65:64];
        take_data <= in1_data[63:0];
      end else begin
        take_kind <= in0_data[65:64];
        take_data <= in0_data[63:0];
      end
    end
  end

  // compare stage
  logic         cmp_valid;
  logic         cmp_port;
  logic         cmp_abort;
  logic [1:0]   cmp_kind;
  logic [63:0]  cmp_data;
  logic [N-1:0] cmp_hit;
  logic [N-1:0] cmp_len;
  logic         cmp_size_form;
  logic         cmp_iq;
  logic         cmp_dm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else if (advance) begin
      cmp_valid <= take_valid;
    end
  end

  // A valid IQ payload size is 4 + 16 * MSG_LEN, so only bits 10:4 depend on the context.
  always_ff @(posedge clk) begin
    if (advance && take_valid) begin
      cmp_port <= take_port;
      cmp_abort <= take_abort;
      cmp_kind <= take_kind;
      cmp_data <= take_data;
      for (int c = 0; c < N; c++) begin
        cmp_hit[c] <= ctx_enable[c] && take_data[55:40] == ctx_eaxc[c];
        cmp_len[c] <= take_data[18:12] == ctx_msg_len[c];
      end
      cmp_size_form <= take_data[23:19] == 5'd0 && take_data[11:8] == 4'd4;
      cmp_iq <= take_data[63:56] == ECPRI_IQ;
      cmp_dm <= take_data[63:56] == ECPRI_DM;
    end
  end

  // lowest matching context
  function automatic logic [N-1:0] index_mask(int bit_index);
    logic [N-1:0] mask;
    for (int c = 0; c < N; c++) begin
      mask[c] = ((c >> bit_index) & 1) == 1;
    end
    return mask;
  endfunction

  logic [N-1:0]     first_hit;
  logic [CTX_W-1:0] first_index;

  assign first_hit[0] = cmp_hit[0];

  for (genvar c = 1; c < N; c++) begin : g_first
    assign first_hit[c] = cmp_hit[c] && !(|cmp_hit[c-1:0]);
  end

  for (genvar b = 0; b < CTX_W; b++) begin : g_index
    assign first_index[b] = |(first_hit & index_mask(b));
  end

  // select stage
  logic             sel_valid;
  logic             sel_port;
  logic             sel_abort;
  logic [1:0]       sel_kind;
  logic [63:0]      sel_data;
  logic [CTX_W-1:0] sel_ctx;
  logic             sel_hit;
  logic             sel_len_ok;
  logic             sel_iq;
  logic             sel_dm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else if (advance) begin
      sel_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && cmp_valid) begin
      sel_port <= cmp_port;
      sel_abort <= cmp_abort;
      sel_kind <= cmp_kind;
      sel_data <= cmp_data;
      sel_ctx <= first_index;
      sel_hit <= |cmp_hit;
      sel_len_ok <= cmp_size_form && |(first_hit & cmp_len);
      sel_iq <= cmp_iq;
      sel_dm <= cmp_dm;
    end
  end

  // message decision
  msg_state_t [1:0]       msg_state;
  logic [1:0][CTX_W-1:0]  msg_ctx;
  msg_state_t             open_state;
  msg_state_t             next_state;
  logic [CTX_W-1:0]       out_ctx;
  logic                   to_rec;
  logic                   to_dm;
  logic                   frame_end;
  logic                   frame_bad;
  logic                   frame_dropped;
  logic                   frame_unknown;
  logic                   frame_overflow;
  logic [8:0]             lost_sum;
  logic [7:0]             lost_count;

  assign open_state = msg_state[sel_port];

  always_comb begin
    next_state = open_state;
    out_ctx = msg_ctx[sel_port];
    to_rec = 1'b0;
    to_dm = 1'b0;
    frame_end = 1'b0;
    frame_bad = 1'b0;
    frame_dropped = 1'b0;
    frame_unknown = 1'b0;
    frame_overflow = 1'b0;
    // A message cut by its port's reset ends in the core as bad, but no frame
    // ended while the port was out of reset, so RX_FRAMES does not take it.
    if (sel_abort) begin
      if (open_state != MSG_IDLE) begin
        to_rec = open_state == MSG_IQ;
        to_dm = open_state == MSG_DM;
        frame_bad = 1'b1;
        next_state = MSG_IDLE;
      end
    end else begin
      case (sel_kind)
        REC_HEAD: begin
          if (sel_iq && !sel_hit) begin
            frame_unknown = 1'b1;
            next_state = MSG_SKIP;
          end else if (sel_iq && !sel_len_ok) begin
            frame_dropped = 1'b1;
            next_state = MSG_SKIP;
          end else if (sel_iq) begin
            to_rec = 1'b1;
            out_ctx = sel_ctx;
            next_state = MSG_IQ;
          end else if (sel_dm) begin
            to_dm = 1'b1;
            next_state = MSG_DM;
          end else begin
            next_state = MSG_SKIP;
          end
        end
        REC_DATA: begin
          to_rec = open_state == MSG_IQ;
          to_dm = open_state == MSG_DM;
        end
        REC_END: begin
          if (open_state != MSG_IDLE) begin
            to_rec = open_state == MSG_IQ;
            to_dm = open_state == MSG_DM;
            frame_end = 1'b1;
            frame_bad = sel_data[56 + ST_MAC_ERR];
            frame_dropped = open_state != MSG_SKIP && !sel_data[56 + ST_MAC_ERR] && sel_data[56 + ST_LENGTH];
            frame_overflow = 1'b1;
            next_state = MSG_IDLE;
          end
        end
        default: begin
          frame_end = 1'b1;
          frame_bad = sel_data[56 + ST_MAC_ERR];
          frame_dropped = !sel_data[56 + ST_MAC_ERR] && (sel_data[56 + ST_LENGTH] || sel_data[56 + ST_ETHTYPE] || sel_data[56 + ST_ECPRI]);
          frame_overflow = 1'b1;
        end
      endcase
    end
  end

  // Saturate the lost frames plus this one at 255
  assign lost_sum = {1'b0, sel_data[23:16]} + {8'd0, sel_data[56 + ST_OVERFLOW]};
  assign lost_count = lost_sum[8] ? 8'hFF : lost_sum[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_state <= {MSG_IDLE, MSG_IDLE};
    end else if (advance && sel_valid) begin
      msg_state[sel_port] <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sel_valid && !sel_abort && sel_kind == REC_HEAD) begin
      msg_ctx[sel_port] <= sel_ctx;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      dm_valid <= 1'b0;
    end else begin
      if (advance) begin
        rec_valid <= sel_valid && to_rec;
      end
      dm_valid <= advance && sel_valid && to_dm;
    end
  end

  // The servo stream shares the record registers, because it only moves while rec_valid is low.
  always_ff @(posedge clk) begin
    if (advance && sel_valid) begin
      rec_port <= sel_port;
      rec_kind <= sel_kind;
      rec_data <= sel_data;
      rec_ctx <= out_ctx;
    end
  end

  assign dm_port = rec_port;
  assign dm_kind = rec_kind;
  assign dm_data = rec_data;

  // port events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rx_frame <= '0;
      ev_rx_bad <= '0;
      ev_rx_dropped <= '0;
      ev_rx_unknown <= '0;
      ev_rx_overflow <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        ev_rx_frame[p] <= advance && sel_valid && sel_port == p[0] && frame_end;
        ev_rx_bad[p] <= advance && sel_valid && sel_port == p[0] && frame_bad;
        ev_rx_dropped[p] <= advance && sel_valid && sel_port == p[0] && frame_dropped;
        ev_rx_unknown[p] <= advance && sel_valid && sel_port == p[0] && frame_unknown;
        ev_rx_overflow[p] <= (advance && sel_valid && sel_port == p[0] && frame_overflow) ? lost_count : 8'd0;
      end
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(in0_pop && in1_pop))
    else $error("both ingress FIFOs popped in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) (!in0_pop || in0_valid) && (!in1_pop || in1_valid))
    else $error("ingress FIFO popped while empty");

  assert property (@(posedge clk) disable iff (!rst_n) !(rec_valid && dm_valid))
    else $error("record and servo streams valid together");

  assert property (@(posedge clk) disable iff (!rst_n) !$past(rec_valid && !rec_ready) || (rec_valid && rec_data == $past(rec_data) && rec_kind == $past(rec_kind) && rec_port == $past(rec_port) && rec_ctx == $past(rec_ctx)))
    else $error("record changed while waiting for rec_ready");

  assert property (@(posedge clk) disable iff (!rst_n) !(sel_valid && !sel_abort && sel_kind == REC_HEAD) || open_state == MSG_IDLE)
    else $error("header arrived inside an open message");

endmodule
