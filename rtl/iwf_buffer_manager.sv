// IQ pool, write placement, prefetch reads and sample buffers

module iwf_buffer_manager #(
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

  input  logic                           rd_req_valid,
  input  logic [CTX_W-1:0]               rd_req_ctx,
  input  logic [10:0]                    rd_req_addr,
  input  logic                           rd_req_zero,

  input  logic [NUM_CONTEXTS-1:0]        buf_clear,
  output logic [NUM_CONTEXTS-1:0][1:0]   buf_words,
  output logic [NUM_CONTEXTS-1:0][3:0]   buf_samples,
  output logic [NUM_CONTEXTS-1:0][31:0]  buf_sample0,
  output logic [NUM_CONTEXTS-1:0][31:0]  buf_sample1,
  input  logic [NUM_CONTEXTS-1:0]        take_one,
  input  logic [NUM_CONTEXTS-1:0]        take_two,

  output logic                           wr_wait_valid,
  output logic [2:0]                     wr_wait_bank
);

  import iwf_pkg::*;

  localparam int N = NUM_CONTEXTS;

  // placement and word assembly
  logic               commit_wait;
  logic               rec_stop;
  logic               pw_rec_valid;
  logic               pw_rec_ready;
  logic               pw_commit_valid;
  logic [CTX_W-1:0]   pw_commit_ctx;
  logic [4:0]         pw_commit_slot;
  logic [15:0]        pw_commit_seq;
  logic               wr_valid;
  logic [POOL_AW-1:0] wr_addr;
  logic [WORD_W-1:0]  wr_data;
  logic               wr_ready;

  // Stop records from the commit pulse on, so that no header is placed against an out-of-date committed row
  // and the other port cannot end a second message while one commit waits.
  assign rec_stop     = pw_commit_valid | commit_wait;
  assign pw_rec_valid = rec_valid & ~rec_stop;
  assign rec_ready    = pw_rec_ready & ~rec_stop;

  iwf_pool_write #(.NUM_CONTEXTS(N)) u_pool_write (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_valid        (pw_rec_valid),
    .rec_port         (rec_port),
    .rec_kind         (rec_kind),
    .rec_data         (rec_data),
    .rec_ctx          (rec_ctx),
    .rec_ready        (pw_rec_ready),
    .ctx_enable       (ctx_enable),
    .ctx_base         (ctx_base),
    .ctx_msg_len      (ctx_msg_len),
    .ctx_slots        (ctx_slots),
    .ctx_start_seq    (ctx_start_seq),
    .ref_seq          (ref_seq),
    .ref_slot         (ref_slot),
    .slot_open        (slot_open),
    .committed        (committed),
    .commit_req_valid (pw_commit_valid),
    .commit_req_ctx   (pw_commit_ctx),
    .commit_req_slot  (pw_commit_slot),
    .commit_req_seq   (pw_commit_seq),
    .ev_seqerr        (ev_seqerr),
    .ev_overrun_wr    (ev_overrun_wr),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_ready         (wr_ready)
  );

  // write holding register
  logic                 hold_valid;
  logic [POOL_AW-1:0]   hold_addr;
  logic [WORD_W-1:0]    hold_data;
  logic                 rd_hit;
  logic                 hold_blocked;
  logic [NUM_BANKS-1:0] bank_rd;
  logic [NUM_BANKS-1:0] bank_wr;
  logic                 pin_write;

  assign rd_hit       = rd_req_valid & ~rd_req_zero;
  assign hold_blocked = hold_valid & rd_hit & (rd_req_addr[2:0] == hold_addr[2:0]);
  assign wr_ready     = ~hold_blocked;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_rd[b] = rd_hit & (rd_req_addr[2:0] == 3'(b));
      bank_wr[b] = hold_valid & ~hold_blocked & (hold_addr[2:0] == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_blocked | wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      hold_addr <= wr_addr;
      hold_data <= wr_data;
    end
  end

  // Tell the scheduler which bank a blocked write waits for, so that it keeps
  // its next reads off that bank and the write goes within three cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_wait_valid <= 1'b0;
    end else begin
      wr_wait_valid <= hold_blocked;
    end
  end

  assign wr_wait_bank = hold_addr[2:0];

  // Mark a write at the macro pins, which lands at the end of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_write <= 1'b0;
    end else begin
      pin_write <= hold_valid & ~hold_blocked;
    end
  end

  // commit ordering
  logic             commit_fire;
  logic [CTX_W-1:0] commit_ctx;
  logic [4:0]       commit_slot;
  logic [15:0]      commit_seq;

  // Pass the commit on once the holding register and the pin stage are empty, because the scheduler may read the slot next cycle.
  assign commit_fire = commit_wait & ~hold_valid & ~pin_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_wait      <= 1'b0;
      commit_req_valid <= 1'b0;
    end else begin
      commit_wait      <= pw_commit_valid | (commit_wait & ~commit_fire);
      commit_req_valid <= commit_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (pw_commit_valid) begin
      commit_ctx  <= pw_commit_ctx;
      commit_slot <= pw_commit_slot;
      commit_seq  <= pw_commit_seq;
    end
  end

  assign commit_req_ctx  = commit_ctx;
  assign commit_req_slot = commit_slot;
  assign commit_req_seq  = commit_seq;

  // bank pairs
  logic [3:0][WORD_W-1:0] pair_rdata;

  iwf_bank_pair u_pair0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (bank_rd[1:0]),
    .rd_row  (rd_req_addr[10:3]),
    .wr_en   (bank_wr[1:0]),
    .wr_row  (hold_addr[10:3]),
    .wr_data (hold_data),
    .rd_data (pair_rdata[0])
  );

  iwf_bank_pair u_pair1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (bank_rd[3:2]),
    .rd_row  (rd_req_addr[10:3]),
    .wr_en   (bank_wr[3:2]),
    .wr_row  (hold_addr[10:3]),
    .wr_data (hold_data),
    .rd_data (pair_rdata[1])
  );

  iwf_bank_pair u_pair2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (bank_rd[5:4]),
    .rd_row  (rd_req_addr[10:3]),
    .wr_en   (bank_wr[5:4]),
    .wr_row  (hold_addr[10:3]),
    .wr_data (hold_data),
    .rd_data (pair_rdata[2])
  );

  iwf_bank_pair u_pair3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (bank_rd[7:6]),
    .rd_row  (rd_req_addr[10:3]),
    .wr_en   (bank_wr[7:6]),
    .wr_row  (hold_addr[10:3]),
    .wr_data (hold_data),
    .rd_data (pair_rdata[3])
  );

  // read pipeline, r1 to r4
  logic                   rd1_valid;
  logic [CTX_W-1:0]       rd1_ctx;
  logic                   rd1_zero;
  logic [1:0]             rd1_pair;
  logic                   rd2_valid;
  logic [CTX_W-1:0]       rd2_ctx;
  logic                   rd2_zero;
  logic [1:0]             rd2_pair;
  logic                   rd3_valid;
  logic [CTX_W-1:0]       rd3_ctx;
  logic [3:0]             rd3_pick;
  logic                   rd4_valid;
  logic [CTX_W-1:0]       rd4_ctx;
  logic [3:0][31:0]       pool_word;

  // Drop a read at every stage where its context is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
      rd3_valid <= 1'b0;
      rd4_valid <= 1'b0;
    end else begin
      rd1_valid <= rd_req_valid & ~buf_clear[rd_req_ctx];
      rd2_valid <= rd1_valid & ~buf_clear[rd1_ctx];
      rd3_valid <= rd2_valid & ~buf_clear[rd2_ctx];
      rd4_valid <= rd3_valid & ~buf_clear[rd3_ctx];
    end
  end

  always_ff @(posedge clk) begin
    rd1_ctx  <= rd_req_ctx;
    rd1_zero <= rd_req_zero;
    rd1_pair <= rd_req_addr[2:1];
    rd2_ctx  <= rd1_ctx;
    rd2_zero <= rd1_zero;
    rd2_pair <= rd1_pair;
    rd3_ctx  <= rd2_ctx;
    rd4_ctx  <= rd3_ctx;
  end

  // A zero read picks no pair, so the pool read register loads zero.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      rd3_pick[p] <= ~rd2_zero & (rd2_pair == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (rd3_valid) begin
      pool_word <= ({WORD_W{rd3_pick[0]}} & pair_rdata[0])
                 | ({WORD_W{rd3_pick[1]}} & pair_rdata[1])
                 | ({WORD_W{rd3_pick[2]}} & pair_rdata[2])
                 | ({WORD_W{rd3_pick[3]}} & pair_rdata[3]);
    end
  end

  // sample buffers
  logic [1:0]       held      [N];
  logic [1:0]       offset    [N];
  logic [1:0]       words     [N];
  logic [3:0][31:0] head_word [N];
  logic [3:0][31:0] next_word [N];
  logic [3:0][31:0] last_word [N];
  logic [2:0]       used      [N];
  logic [1:0]       fill      [N];
  logic [N-1:0]     issue;
  logic [N-1:0]     land;
  logic [N-1:0]     shift;
  logic [N-1:0]     head_new;
  logic [N-1:0]     next_new;
  logic [N-1:0]     last_new;
  logic [N-1:0]     head_load;
  logic [N-1:0]     next_load;

  // Decode each context's issue, landing and head shift.
  always_comb begin
    for (int c = 0; c < N; c++) begin
      issue[c]     = rd_req_valid & (rd_req_ctx == CTX_W'(c));
      land[c]      = rd4_valid & (rd4_ctx == CTX_W'(c));
      used[c]      = {1'b0, offset[c]} + {1'b0, take_two[c], take_one[c]};
      shift[c]     = used[c][2];
      fill[c]      = held[c] - {1'b0, shift[c]};
      head_new[c]  = land[c] & (fill[c] == 2'd0);
      next_new[c]  = land[c] & (fill[c] == 2'd1);
      last_new[c]  = land[c] & (fill[c] == 2'd2);
      head_load[c] = head_new[c] | (shift[c] & (held[c] >= 2'd2));
      next_load[c] = next_new[c] | (shift[c] & (held[c] == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (!rst_n || buf_clear[c]) begin
        held[c]   <= 2'd0;
        offset[c] <= 2'd0;
        words[c]  <= 2'd0;
      end else begin
        held[c]   <= held[c] + {1'b0, land[c]} - {1'b0, shift[c]};
        offset[c] <= used[c][1:0];
        words[c]  <= words[c] + {1'b0, issue[c]} - {1'b0, shift[c]};
      end
    end
  end

  // Shift the words up as the head empties, and place a new word behind the last one held.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (head_load[c]) begin
        head_word[c] <= head_new[c] ? pool_word : next_word[c];
      end
      if (next_load[c]) begin
        next_word[c] <= next_new[c] ? pool_word : last_word[c];
      end
      if (last_new[c]) begin
        last_word[c] <= pool_word;
      end
    end
  end

  // Sample 0 of a pool word sits in bits 127:96, which is index 3 here.
  always_comb begin
    for (int c = 0; c < N; c++) begin
      buf_words[c]   = words[c];
      buf_samples[c] = {held[c], 2'b00} - {2'b00, offset[c]};
      buf_sample0[c] = head_word[c][~offset[c]];
      buf_sample1[c] = (offset[c] == 2'd3) ? next_word[c][3] : head_word[c][2'd2 - offset[c]];
    end
  end

  // checks
  pool_collision: assert property (@(posedge clk) disable iff (!rst_n) (bank_rd & bank_wr) == '0)
    else $error("pool bank %b read and written in one cycle", bank_rd & bank_wr);

  commit_overlap: assert property (@(posedge clk) disable iff (!rst_n) !(pw_commit_valid && commit_wait))
    else $error("second commit while one waits");

  for (genvar c = 0; c < N; c++) begin : g_check
    take_both: assert property (@(posedge clk) disable iff (!rst_n) !(take_one[c] && take_two[c]))
      else $error("context %0d takes one and two samples at once", c);

    take_underrun: assert property (@(posedge clk) disable iff (!rst_n) {2'b00, take_two[c], take_one[c]} <= buf_samples[c])
      else $error("context %0d takes %0d samples with %0d held", c, {take_two[c], take_one[c]}, buf_samples[c]);

    words_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(buf_words[c] == 2'd3 && issue[c] && !shift[c] && !buf_clear[c]))
      else $error("context %0d read with three words buffered", c);
  end

endmodule
