// Fractional frame timer

module iwf_frame_timer (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               tu_frame_sync,
  input  logic               sync_arm,
  input  logic [11:0]        sync_bfn,
  output logic               sync_armed,
  input  logic               opt7,

  input  logic [31:0]        inc_nominal,
  input  logic signed [23:0] trim,
  input  logic               trim_valid,

  output logic [31:0]        time_ns,
  output logic [31:0]        time_gray,

  output logic               step10,
  output logic [6:0]         pos10,
  output logic               step7,
  output logic [4:0]         pos7,
  output logic               bf_start,
  output logic [7:0]         bf_x,
  output logic [7:0]         hfn,
  output logic [11:0]        bfn
);

  import iwf_pkg::*;

  localparam logic [6:0]  LAST_POS10   = 7'(WORDS_OPT10 - 1);
  localparam logic [7:0]  LAST_HFN     = 8'd149;

  // increment pipeline
  logic [31:0] nominal_seen;
  logic        sum_load;
  logic [31:0] inc_sum;
  logic        product_load;
  logic [31:0] inc_staged;
  logic [42:0] inc_product;
  logic [31:0] inc_ns;
  logic [42:0] inc_word;
  logic [44:0] inc_wrap;

  // add the trim and flag a new increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nominal_seen <= '0;
      sum_load     <= 1'b0;
    end else begin
      nominal_seen <= inc_nominal;
      sum_load     <= trim_valid | (inc_nominal != nominal_seen);
    end
  end

  always_ff @(posedge clk) begin
    inc_sum <= inc_nominal + {{8{trim[23]}}, trim};
  end

  // multiply by 1152 as a shift and an add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_load <= 1'b0;
    end else begin
      product_load <= sum_load;
    end
  end

  always_ff @(posedge clk) begin
    inc_staged  <= inc_sum;
    inc_product <= {inc_sum, 10'd0} + {3'd0, inc_sum, 7'd0};
  end

  // Load both increments at one edge so the two accumulators never drift.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_ns        <= '0;
      inc_word      <= '0;
      inc_wrap      <= -{1'b0, WORD_MODULUS};
    end else if (product_load) begin
      inc_ns        <= inc_staged;
      inc_word      <= inc_product;
      inc_wrap      <= {2'd0, inc_product} - {1'b0, WORD_MODULUS};
    end
  end

  // nanosecond accumulator
  logic [31:0] ns_fraction;
  logic        ns_carry;
  logic [31:0] ns_next;

  // The fraction carry is registered and added one cycle later, so the
  // integer count shows the accumulator as it was in the previous cycle.
  assign ns_next = time_ns + {31'd0, ns_carry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ns_carry    <= 1'b0;
      ns_fraction <= '0;
      time_ns     <= '0;
      time_gray   <= '0;
    end else begin
      {ns_carry, ns_fraction} <= {1'b0, ns_fraction} + {1'b0, inc_ns};
      time_ns                 <= ns_next;
      time_gray               <= ns_next ^ (ns_next >> 1);
    end
  end

  // frame sync
  logic sync_pin;
  logic sync_start;

  assign sync_start = sync_pin & sync_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_pin   <= 1'b0;
      sync_armed <= 1'b0;
    end else begin
      sync_pin   <= tu_frame_sync;
      sync_armed <= sync_arm | (sync_armed & !sync_pin);
    end
  end

  // lane word accumulator
  logic [43:0] word_acc;
  logic [43:0] word_sum;
  logic [44:0] word_diff;
  logic        word_wrap;
  logic        word_step;

  // form the plain and the wrapped sum in parallel, select by the sign
  assign word_sum  = word_acc + {1'b0, inc_word};
  assign word_diff = {1'b0, word_acc} + inc_wrap;
  assign word_wrap = !word_diff[44];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_acc  <= '0;
      word_step <= 1'b0;
    end else begin
      word_acc  <= word_wrap ? word_diff[43:0] : word_sum;
      word_step <= word_wrap;
    end
  end

  // word, basic frame, hyperframe and BFN counters
  logic [1:0] pos_third;
  logic       last_third;
  logic       last_word;
  logic       last_x;
  logic       last_hfn;
  logic [2:0] skip;
  logic [1:0] skip_add;
  logic       skip_step;

  assign last_third = pos_third == 2'd2;

  // A sync gives word 0 at once and drops the next natural step, at option 7
  // the steps up to the next option-7 word. Word 0 takes that word's place,
  // so the accumulator keeps its phase and the lanes keep their latency.
  assign skip_add  = opt7 ? 2'd3 - pos_third : 2'd1;
  assign skip_step = word_step && skip != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= '0;
    end else if (sync_start) begin
      skip <= skip + {1'b0, skip_add} - {2'd0, word_step};
    end else if (skip_step) begin
      skip <= skip - 3'd1;
    end
  end

  // Register the end-of-count compares to keep them off the step path.
  // Steps are at least two cycles apart, so each flag has settled before
  // the next step reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_word <= 1'b0;
      last_x    <= 1'b0;
      last_hfn  <= 1'b0;
    end else begin
      last_word <= pos10 == LAST_POS10;
      last_x    <= bf_x == 8'hFF;
      last_hfn  <= hfn == LAST_HFN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step10    <= 1'b0;
      step7     <= 1'b0;
      bf_start  <= 1'b0;
      pos10     <= '0;
      pos_third <= '0;
      pos7      <= '0;
      bf_x      <= '0;
      hfn       <= '0;
      bfn       <= '0;
    end else if (sync_start) begin
      step10    <= 1'b1;
      step7     <= 1'b1;
      bf_start  <= 1'b1;
      pos10     <= '0;
      pos_third <= '0;
      pos7      <= '0;
      bf_x      <= '0;
      hfn       <= '0;
      bfn       <= sync_bfn;
    end else begin
      step10   <= word_step & !skip_step;
      step7    <= word_step & !skip_step & last_third;
      bf_start <= word_step & !skip_step & last_word;
      if (word_step && !skip_step) begin
        pos10     <= last_word ? '0 : pos10 + 7'd1;
        pos_third <= last_third ? '0 : pos_third + 2'd1;
        pos7      <= pos7 + {4'd0, last_third};
        if (last_word) begin
          bf_x <= bf_x + 8'd1;
          if (last_x) begin
            hfn <= last_hfn ? '0 : hfn + 8'd1;
            bfn <= bfn + {11'd0, last_hfn};
          end
        end
      end
    end
  end

  // invariants
  // The word increment is exactly 1,152 times the nanosecond increment in
  // every cycle, so the two accumulators cannot drift apart by rounding.
  assert property (@(posedge clk) disable iff (!rst_n) inc_word == 43'(inc_ns) * 43'd1152)
    else $error("word increment is not 1152 times the nanosecond increment");

  assert property (@(posedge clk) disable iff (!rst_n) word_acc < WORD_MODULUS)
    else $error("lane word accumulator at or above the modulus");

  assert property (@(posedge clk) disable iff (!rst_n) !(word_step && word_wrap))
    else $error("lane word steps in consecutive cycles");

  assert property (@(posedge clk) disable iff (!rst_n) !word_step || skip_step || last_word == (pos10 == LAST_POS10))
    else $error("end-of-frame flag read before it settled");

  assert property (@(posedge clk) disable iff (!rst_n) pos10 == 7'(3 * pos7 + pos_third))
    else $error("option-7 position out of step with option 10");

  assert property (@(posedge clk) disable iff (!rst_n) pos10 <= LAST_POS10 && hfn <= LAST_HFN)
    else $error("word or hyperframe count out of range");

  assert property (@(posedge clk) disable iff (!rst_n) time_gray == (time_ns ^ (time_ns >> 1)))
    else $error("Gray time out of step with the count");

endmodule
