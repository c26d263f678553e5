// CPRI basic-frame packer for one lane

module iwf_framer #(
  parameter int NUM_CONTEXTS = 16,
  parameter bit LANE         = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           step10,
  input  logic [6:0]                     pos10,
  input  logic                           step7,
  input  logic [4:0]                     pos7,
  input  logic [7:0]                     bf_x,
  input  logic [7:0]                     hfn,
  input  logic [11:0]                    bfn,

  input  logic                           opt7,
  input  logic                           run,

  input  logic [NUM_CONTEXTS-1:0]        ctx_lane,
  input  logic [NUM_CONTEXTS-1:0][7:0]   ctx_cont_pos,
  input  logic [NUM_CONTEXTS-1:0][7:0]   ctx_cont_len,
  input  logic [NUM_CONTEXTS-1:0]        ctx_playing,

  input  logic [NUM_CONTEXTS-1:0][3:0]   buf_samples,
  input  logic [NUM_CONTEXTS-1:0][31:0]  buf_sample0,
  input  logic [NUM_CONTEXTS-1:0][31:0]  buf_sample1,
  output logic [NUM_CONTEXTS-1:0]        take_one,
  output logic [NUM_CONTEXTS-1:0]        take_two,

  output logic                           fifo_wr_en,
  output logic [72:0]                    fifo_wr_data,
  input  logic                           fifo_wr_ready
);

  import iwf_pkg::CW_OPT10;
  import iwf_pkg::CW_OPT7;
  import iwf_pkg::EGR_W;

  localparam int N = NUM_CONTEXTS;

  // Cycles from an accepted step to fifo_wr_en. With the input register and the FIFO edge, a
  // timer step is written at the fifth edge, two inside the seven-cycle budget.
  localparam int WRITE_DELAY = 3;

  // Isolate the lowest set bit with a log-depth prefix OR.
  function automatic logic [N-1:0] lowest_set(input logic [N-1:0] x);
    logic [N-1:0] seen;
    seen = x;
    for (int span = 1; span < N; span = span * 2) begin
      seen = seen | (seen << span);
    end
    return x & ~(seen << 1);
  endfunction

  // replicate the timer step for the selected option
  logic       sel_step;
  logic [6:0] sel_pos;
  logic [6:0] ctrl_words;

  assign sel_step   = opt7 ? step7 : step10;
  assign sel_pos    = opt7 ? {2'b00, pos7} : pos10;
  assign ctrl_words = opt7 ? 7'(CW_OPT7) : 7'(CW_OPT10);

  logic        in_step;
  logic        in_first;
  logic        in_iq;
  logic [6:0]  in_index;
  logic [27:0] in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_step <= 1'b0;
    end else begin
      in_step <= sel_step;
    end
  end

  // A sync can renumber the timer one cycle after a word 0, so each word takes
  // the frame number of its own step and carries it to the pack stage.
  always_ff @(posedge clk) begin
    in_first <= (sel_pos == 7'd0);
    in_iq    <= (sel_pos >= ctrl_words);
    in_index <= sel_pos - ctrl_words;
    in_frame <= {bf_x, hfn, bfn};
  end

  // Start writing only at word 0 after run rises, so a lane never gets a partial basic frame.
  logic active;
  logic write;

  assign write = in_step && run && (active || in_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= run && (active || (in_step && in_first));
    end
  end

  // container ends, held in a register to keep the add out of the gate compare
  logic [N-1:0][8:0] cont_end;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      cont_end[c] <= {1'b0, ctx_cont_pos[c]} + {1'b0, ctx_cont_len[c]};
    end
  end

  // Compare IQ word k against half positions, so sample 2k and 2k + 1 share one comparator pair.
  logic [N-1:0] cover_even;
  logic [N-1:0] cover_odd;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      logic gate_on;
      logic above_start;
      logic at_start;
      logic below_end;
      logic at_end;
      gate_on     = in_step && in_iq && ctx_playing[c] && (ctx_lane[c] == LANE);
      above_start = (in_index > ctx_cont_pos[c][7:1]);
      at_start    = (in_index == ctx_cont_pos[c][7:1]);
      below_end   = ({1'b0, in_index} < cont_end[c][8:1]);
      at_end      = ({1'b0, in_index} == cont_end[c][8:1]);
      cover_even[c] = gate_on && (above_start || (at_start && !ctx_cont_pos[c][0])) && (below_end || (at_end && cont_end[c][0]));
      cover_odd[c]  = gate_on && (above_start || at_start) && below_end;
    end
  end

  // e0, gate winners and word flags
  logic [N-1:0] win_even;
  logic [N-1:0] win_odd;
  logic         e0_write;
  logic         e0_first;
  logic [27:0]  e0_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_even <= '0;
      win_odd  <= '0;
      e0_write <= 1'b0;
    end else begin
      win_even <= lowest_set(cover_even);
      win_odd  <= lowest_set(cover_odd);
      e0_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    e0_first <= in_first;
    e0_frame <= in_frame;
  end

  // e1, take from the buffers and select the samples
  logic [31:0] sample_even;
  logic [31:0] sample_odd;

  assign take_two = win_even & win_odd;
  assign take_one = win_even ^ win_odd;

  always_comb begin
    sample_even = '0;
    sample_odd  = '0;
    for (int c = 0; c < N; c++) begin
      sample_even = sample_even | ({32{win_even[c]}} & buf_sample0[c]);
      sample_odd  = sample_odd | ({32{win_odd[c]}} & (win_even[c] ? buf_sample1[c] : buf_sample0[c]));
    end
  end

  logic        e1_write;
  logic        e1_first;
  logic [27:0] e1_frame;
  logic [31:0] e1_even;
  logic [31:0] e1_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_write <= 1'b0;
    end else begin
      e1_write <= e0_write;
    end
  end

  always_ff @(posedge clk) begin
    e1_first <= e0_first;
    e1_frame <= e0_frame;
    e1_even  <= sample_even;
    e1_odd   <= sample_odd;
  end

  // e2, pack register into the egress FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_en <= 1'b0;
    end else begin
      fifo_wr_en <= e1_write;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_first) begin
      fifo_wr_data <= {1'b1, 8'h80, 8'hBC, e1_frame, 28'h0};
    end else begin
      fifo_wr_data <= {1'b0, 8'h00, e1_even, e1_odd};
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) fifo_wr_en == $past(write, WRITE_DELAY))
    else $error("lane %0d word missed its FIFO write", LANE);

  assert property (@(posedge clk) disable iff (!rst_n) !fifo_wr_en || fifo_wr_data[EGR_W-1] == $past(in_first, WRITE_DELAY))
    else $error("lane %0d word reached the FIFO out of order", LANE);

  for (genvar c = 0; c < N; c++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !take_two[c] || buf_samples[c] >= 4'd2)
      else $error("lane %0d took two samples from context %0d holding %0d", LANE, c, buf_samples[c]);
    assert property (@(posedge clk) disable iff (!rst_n) !take_one[c] || buf_samples[c] >= 4'd1)
      else $error("lane %0d took a sample from empty context %0d", LANE, c);
  end

endmodule
