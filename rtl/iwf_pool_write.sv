// Message placement and pool word assembly

module iwf_pool_write #(
  parameter int NUM_CONTEXTS = 16,
  localparam int CTX_W = $clog2(NUM_CONTEXTS)
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           rec_valid,
  input  logic                           rec_port,
  input  logic [1:0]                     rec_kind,
  input  logic [63:0]                    rec_data,
  input  logic [CTX_W-1:0]               rec_ctx,
  output logic                           rec_ready,

  input  logic [NUM_CONTEXTS-1:0]        ctx_enable,
  input  logic [NUM_CONTEXTS-1:0][10:0]  ctx_base,
  input  logic [NUM_CONTEXTS-1:0][6:0]   ctx_msg_len,
  input  logic [NUM_CONTEXTS-1:0][5:0]   ctx_slots,
  input  logic [NUM_CONTEXTS-1:0][15:0]  ctx_start_seq,

  input  logic [NUM_CONTEXTS-1:0][15:0]  ref_seq,
  input  logic [NUM_CONTEXTS-1:0][4:0]   ref_slot,
  input  logic [NUM_CONTEXTS-1:0]        slot_open,
  input  logic [NUM_CONTEXTS-1:0][31:0]  committed,

  output logic                           commit_req_valid,
  output logic [CTX_W-1:0]               commit_req_ctx,
  output logic [4:0]                     commit_req_slot,
  output logic [15:0]                    commit_req_seq,

  output logic [NUM_CONTEXTS-1:0]        ev_seqerr,
  output logic [NUM_CONTEXTS-1:0]        ev_overrun_wr,

  output logic                           wr_valid,
  output logic [10:0]                    wr_addr,
  output logic [127:0]                   wr_data,
  input  logic                           wr_ready
);

  import iwf_pkg::*;

  localparam int N = NUM_CONTEXTS;

  // record handshake
  logic [3:0] place_stage;
  logic       place_busy;
  logic       take;
  logic       take_head;
  logic       take_data;
  logic       take_end;

  assign rec_ready = !place_busy && (!wr_valid || wr_ready);

  assign take = rec_valid && rec_ready;
  assign take_head = take && rec_kind == REC_HEAD;
  assign take_data = take && rec_kind == REC_DATA;
  assign take_end = take && rec_kind == REC_END;

  // per-port message state
  logic [1:0][CTX_W-1:0] msg_ctx;
  logic [1:0][15:0]      msg_seq;
  logic [1:0][4:0]       msg_slot;
  logic [1:0][10:0]      msg_addr;
  logic [1:0][7:0]       msg_left;
  logic [1:0][63:0]      msg_half;
  logic [1:0]            msg_accepted;
  logic [1:0]            msg_live;
  logic [1:0]            msg_writing;
  logic                  issue_write;

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign msg_writing[p] = msg_accepted[p] && msg_live[p];
  end

  assign issue_write = take_data && msg_writing[rec_port] && msg_left[rec_port][0];

  // placement pipeline
  logic             place_port;
  logic [CTX_W-1:0] place_ctx;
  logic [N-1:0]     place_select;
  logic [15:0]      place_ref_seq;
  logic [4:0]       place_ref_slot;
  logic [5:0]       place_slots;
  logic [6:0]       place_len;
  logic [10:0]      place_base;
  logic             place_open;
  logic [15:0]      place_distance;
  logic [5:0]       place_sum;
  logic [5:0]       place_over;
  logic [4:0]       place_slot;
  logic             place_fits;
  logic [31:0]      place_row;
  logic             place_occupied;
  logic [3:0]       recent_count;
  logic [CTX_W-1:0] recent_ctx;
  logic [4:0]       recent_slot;
  logic             place_accept;
  logic             place_reject;
  logic [10:0]      place_product;

  // Hold rec_ready low from the header until the slot is decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_stage <= '0;
      place_busy <= 1'b0;
    end else begin
      place_stage <= {place_stage[2:0], take_head};
      place_busy <= take_head || (place_busy && !place_stage[2]);
    end
  end

  // Latch the context's region and playout state at the header
  always_ff @(posedge clk) begin
    if (take_head) begin
      place_port <= rec_port;
      place_ctx <= rec_ctx;
      for (int c = 0; c < N; c++) begin
        place_select[c] <= rec_ctx == CTX_W'(c);
      end
      place_ref_seq <= ref_seq[rec_ctx];
      place_ref_slot <= ref_slot[rec_ctx];
      place_slots <= ctx_slots[rec_ctx];
      place_len <= ctx_msg_len[rec_ctx];
      place_base <= ctx_base[rec_ctx];
      place_open <= slot_open[rec_ctx];
    end
  end

  // distance to the reference
  always_ff @(posedge clk) begin
    if (place_stage[0]) begin
      place_distance <= msg_seq[place_port] - place_ref_seq;
    end
  end

  // Select the committed row with a one-hot copy of the context, to keep the select fanout low
  logic [31:0] committed_row;

  always_comb begin
    committed_row = '0;
    for (int c = 0; c < N; c++) begin
      committed_row = committed_row | (committed[c] & {32{place_select[c]}});
    end
  end

  // Wrap the slot once, since both the reference slot and the distance are below SLOTS when it fits.
  assign place_sum = {1'b0, place_ref_slot} + {1'b0, place_distance[4:0]};
  assign place_over = place_sum - place_slots;

  // The committed row is read two cycles after the header, and no end record passes
  // in that time, so the scheduler must show a commit within two cycles of its request.
  always_ff @(posedge clk) begin
    if (place_stage[1]) begin
      place_slot <= place_over[5] ? place_sum[4:0] : place_over[4:0];
      place_fits <= place_distance[15:6] == 10'd0 && place_distance[5:0] < place_slots && !(place_distance == 16'd0 && place_open);
      place_row <= committed_row;
    end
  end

  // slot decision
  assign place_occupied = place_row[place_slot]
                       || (msg_writing[!place_port] && msg_ctx[!place_port] == place_ctx && msg_slot[!place_port] == place_slot)
                       || (recent_count != 4'd0 && recent_ctx == place_ctx && recent_slot == place_slot);
  assign place_accept = place_fits && !place_occupied;

  always_ff @(posedge clk) begin
    if (place_stage[2]) begin
      place_product <= 11'(place_slot * place_len);
      place_reject <= msg_live[place_port] && !place_accept;
    end
  end

  // Hold a placement drop until the message ends, because a frame that ends
  // bad must leave no trace but its port counters.
  logic [1:0] msg_rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_rejected <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (take_head && rec_port == p[0]) begin
          msg_rejected[p] <= 1'b0;
        end else if (place_stage[3] && place_reject && place_port == p[0]) begin
          msg_rejected[p] <= 1'b1;
        end
      end
    end
  end

  // A message stays live while its context stays enabled and it brings no extra data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_live <= '0;
      msg_accepted <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (take_head && rec_port == p[0]) begin
          msg_live[p] <= ctx_enable[rec_ctx];
          msg_accepted[p] <= 1'b0;
        end else if (take_end && rec_port == p[0]) begin
          msg_live[p] <= 1'b0;
          msg_accepted[p] <= 1'b0;
        end else begin
          msg_live[p] <= msg_live[p] && ctx_enable[msg_ctx[p]] && !(take_data && rec_port == p[0] && msg_left[p] == 8'd0);
          if (place_stage[2] && place_port == p[0]) begin
            msg_accepted[p] <= place_accept;
          end
        end
      end
    end
  end

  // message fields
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (take_head && rec_port == p[0]) begin
        msg_ctx[p] <= rec_ctx;
        msg_seq[p] <= rec_data[39:24];
        msg_left[p] <= {ctx_msg_len[rec_ctx], 1'b0};
      end else if (take_data && rec_port == p[0] && msg_left[p] != 8'd0) begin
        msg_left[p] <= msg_left[p] - 8'd1;
      end
      if (place_stage[2] && place_port == p[0]) begin
        msg_slot[p] <= place_slot;
      end
      if (place_stage[3] && place_port == p[0]) begin
        msg_addr[p] <= place_base + place_product;
      end else if (issue_write && rec_port == p[0]) begin
        msg_addr[p] <= msg_addr[p] + 11'd1;
      end
    end
  end

  // Keep the first record of each pair
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (take_data && rec_port == p[0] && msg_writing[p] && !msg_left[p][0]) begin
        msg_half[p] <= rec_data;
      end
    end
  end

  // pool write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (issue_write) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      wr_addr <= msg_addr[rec_port];
      wr_data <= {msg_half[rec_port], rec_data};
    end
  end

  // The scheduler shows a commit in its committed flags a few cycles after the
  // request, so hold the last committed slot as taken for 15 cycles to keep
  // a duplicate that follows at once from being placed over it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_count <= '0;
    end else if (commit_req_valid) begin
      recent_count <= 4'd15;
    end else if (recent_count != 4'd0) begin
      recent_count <= recent_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_req_valid) begin
      recent_ctx  <= commit_req_ctx;
      recent_slot <= commit_req_slot;
    end
  end

  // commit request
  logic end_good;
  logic end_rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_good <= 1'b0;
      end_rejected <= 1'b0;
      commit_req_valid <= 1'b0;
    end else begin
      end_rejected <= take_end && rec_data[56 + ST_GOOD] && msg_left[rec_port] == 8'd0 && msg_live[rec_port] && msg_rejected[rec_port];
      end_good <= take_end && rec_data[56 + ST_GOOD] && msg_left[rec_port] == 8'd0 && msg_live[rec_port];
      commit_req_valid <= take_end && rec_data[56 + ST_GOOD] && msg_left[rec_port] == 8'd0 && msg_writing[rec_port];
    end
  end

  // expected sequence IDs
  logic [N-1:0][15:0] expected_seq;
  logic [15:0]        next_seq;
  logic [15:0]        end_expected;

  assign next_seq = commit_req_seq + 16'd1;

  // Look the expected ID up at the end record, forwarding an update still in flight
  always_ff @(posedge clk) begin
    if (take_end) begin
      commit_req_ctx <= rec_ctx;
      commit_req_slot <= msg_slot[rec_port];
      commit_req_seq <= msg_seq[rec_port];
      if (end_good && commit_req_ctx == rec_ctx) begin
        end_expected <= next_seq;
      end else begin
        end_expected <= expected_seq[rec_ctx];
      end
    end
  end

  // Reload START_SEQ for as long as a context is disabled, which covers the enable edge.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (!ctx_enable[c]) begin
        expected_seq[c] <= ctx_start_seq[c];
      end else if (end_good && commit_req_ctx == CTX_W'(c)) begin
        expected_seq[c] <= next_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_seqerr <= '0;
      ev_overrun_wr <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        ev_overrun_wr[c] <= end_rejected && commit_req_ctx == CTX_W'(c);
        ev_seqerr[c] <= commit_req_valid && commit_req_seq != end_expected && ctx_enable[c] && commit_req_ctx == CTX_W'(c);
      end
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !$past(wr_valid && !wr_ready) || (wr_valid && wr_addr == $past(wr_addr) && wr_data == $past(wr_data)))
    else $error("pool write changed while waiting for wr_ready");

  assert property (@(posedge clk) disable iff (!rst_n) !issue_write || 11'(msg_addr[rec_port] - ctx_base[msg_ctx[rec_port]] - 11'(msg_slot[rec_port] * ctx_msg_len[msg_ctx[rec_port]])) < 11'(ctx_msg_len[msg_ctx[rec_port]]))
    else $error("pool write outside the message's slot");

  assert property (@(posedge clk) disable iff (!rst_n) !(take_end && rec_data[56 + ST_GOOD] && msg_left[rec_port] == 8'd0 && msg_writing[rec_port]) || 11'(msg_addr[rec_port] - ctx_base[msg_ctx[rec_port]] - 11'(msg_slot[rec_port] * ctx_msg_len[msg_ctx[rec_port]])) == 11'(ctx_msg_len[msg_ctx[rec_port]]))
    else $error("commit before every word of the slot was written");

  assert property (@(posedge clk) disable iff (!rst_n) !(commit_req_valid && wr_valid && 11'(wr_addr - ctx_base[commit_req_ctx] - 11'(commit_req_slot * ctx_msg_len[commit_req_ctx])) < 11'(ctx_msg_len[commit_req_ctx])))
    else $error("commit while a write to its slot is pending");

  assert property (@(posedge clk) disable iff (!rst_n) !(commit_req_valid && 6'(commit_req_slot) >= ctx_slots[commit_req_ctx]))
    else $error("commit outside the context's slots");

  assert property (@(posedge clk) disable iff (!rst_n) !(take && rec_kind != REC_HEAD && msg_live[rec_port]) || rec_ctx == msg_ctx[rec_port])
    else $error("record context differs from its header's");

  assert property (@(posedge clk) disable iff (!rst_n) !(msg_writing[0] && msg_writing[1] && msg_ctx[0] == msg_ctx[1] && msg_slot[0] == msg_slot[1]))
    else $error("both ports writing one slot");

endmodule
