// Delay servo and PLL steering

module iwf_servo (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               dm_valid,
  input  logic               dm_port,
  input  logic [1:0]         dm_kind,
  input  logic [63:0]        dm_data,

  input  logic               servo_enable,
  input  logic [31:0]        window,
  input  logic [4:0]         kp_shift,
  input  logic [4:0]         ki_shift,
  input  logic [4:0]         est_shift,
  input  logic [2:0]         reseed_shift,

  input  logic               pll_enable,
  input  logic [31:0]        pll_nominal,
  input  logic [4:0]         pll_kp_shift,
  input  logic [4:0]         pll_ki_shift,
  input  logic               lane_running,
  output logic [4:0]         fill_target,
  input  logic               bf_start,
  input  logic [4:0]         lane_fill,

  output logic signed [23:0] trim,
  output logic               trim_valid,
  output logic [31:0]        pll_freq_word,
  output logic               pll_freq_update,

  output logic [31:0]        last_delay,
  output logic               locked,
  output logic               ev_sample,
  output logic               ev_outlier,
  output logic               ev_reseed
);

  import iwf_pkg::*;

  localparam logic [31:0] BILLION      = 32'd1_000_000_000;
  localparam int          BILLION_BITS = 13;

  localparam logic signed [23:0] TRIM_LIMIT = 24'sh7FFFFF;
  localparam logic signed [31:0] SUM_MAX    = 32'sh7FFFFFFF;
  localparam logic signed [31:0] SUM_MIN    = 32'sh80000000;

  // position of the set bit of 10^9 with the given index
  function automatic int billion_shift(input int index);
    int seen;
    seen = 0;
    billion_shift = 0;
    for (int b = 0; b < 32; b++) begin
      if (BILLION[b] && seen == index) begin
        billion_shift = b;
      end
      seen = seen + int'(BILLION[b]);
    end
  endfunction

  // carry-save step, three rows into sum and carry
  function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
  endfunction

  // delay measurement records per port
  logic [1:0]       port_record;
  logic [1:0]       head_record;
  logic [1:0]       data_record;
  logic [1:0]       sample_end;
  logic [1:0]       in_message;
  logic [1:0][1:0]  word_index;
  logic [1:0]       action_ok;
  logic [1:0][31:0] port_seconds;
  logic [1:0][31:0] port_nanoseconds;
  logic [1:0][31:0] port_compensation;

  for (genvar p = 0; p < 2; p++) begin : g_record
    assign port_record[p] = dm_valid && dm_port == p;
    assign head_record[p] = port_record[p] && dm_kind == REC_HEAD;
    assign data_record[p] = port_record[p] && dm_kind == REC_DATA && in_message[p];
    assign sample_end[p]  = port_record[p] && dm_kind == REC_END && in_message[p] && dm_data[56 + ST_GOOD] && word_index[p] == 2'd3 && action_ok[p];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message <= '0;
      word_index <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (head_record[p]) begin
          in_message[p] <= dm_data[63:56] == ECPRI_DM;
          word_index[p] <= '0;
        end else if (port_record[p] && dm_kind != REC_DATA) begin
          in_message[p] <= 1'b0;
        end else if (data_record[p] && word_index[p] != 2'd3) begin
          word_index[p] <= word_index[p] + 2'd1;
        end
      end
    end
  end

  // Take samples from Requests (action 0) only, because a Request with
  // Follow_Up carries its t1 and tCV1 in the Follow_Up.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (data_record[p] && word_index[p] == 2'd0) begin
        action_ok[p]    <= dm_data[55:48] == 8'd0;
        port_seconds[p] <= dm_data[31:0];
      end
      if (data_record[p] && word_index[p] == 2'd1) begin
        port_nanoseconds[p]         <= dm_data[63:32];
        port_compensation[p][31:16] <= dm_data[15:0];
      end
      if (data_record[p] && word_index[p] == 2'd2) begin
        port_compensation[p][15:0] <= dm_data[63:48];
      end
    end
  end

  // samples held per port
  logic [1:0]       hold_full;
  logic [1:0][31:0] hold_seconds;
  logic [1:0][31:0] hold_nanoseconds;
  logic [1:0][31:0] hold_compensation;
  logic [1:0][31:0] hold_stamp;
  logic             issue;
  logic             issue_port;
  logic             message_done;
  logic             rows_valid;
  logic             pair_valid;
  logic             sender_valid;

  // Issue a held sample only when the one before it has left the tree, so
  // samples stay five cycles apart as the re-seed's move needs. A message
  // has at least five records on its port, so each hold is taken before its
  // port can end the next message.
  assign issue      = |hold_full && !(message_done || rows_valid || pair_valid || sender_valid);
  assign issue_port = !hold_full[0];

  always_ff @(posedge clk) begin
    if (!rst_n || !servo_enable) begin
      hold_full <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (sample_end[p]) begin
          hold_full[p] <= 1'b1;
        end else if (issue && issue_port == p[0]) begin
          hold_full[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (sample_end[p]) begin
        hold_seconds[p]      <= port_seconds[p];
        hold_nanoseconds[p]  <= port_nanoseconds[p];
        hold_compensation[p] <= port_compensation[p];
        hold_stamp[p]        <= dm_data[55:24];
      end
    end
  end

  // sample entering the tree
  logic [31:0] seconds;
  logic [31:0] nanoseconds;
  logic [31:0] compensation;
  logic [31:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_n || !servo_enable) begin
      message_done <= 1'b0;
    end else begin
      message_done <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      seconds      <= hold_seconds[issue_port];
      nanoseconds  <= hold_nanoseconds[issue_port];
      compensation <= hold_compensation[issue_port];
      stamp        <= hold_stamp[issue_port];
    end
  end

  // sender time tree
  logic [14:0][31:0] terms;
  logic [9:0][31:0]  level1;
  logic [6:0][31:0]  level2;
  logic [4:0][31:0]  level3;
  logic [4:0][31:0]  rows;
  logic [3:0][31:0]  level4;
  logic [2:0][31:0]  level5;
  logic [1:0][31:0]  level6;
  logic [1:0][31:0]  row_pair;
  logic [31:0]       sender_time;

  // form seconds times 10^9 as shifted copies, plus ns and integer compensation
  for (genvar i = 0; i < BILLION_BITS; i++) begin : g_term
    assign terms[i] = seconds << billion_shift(i);
  end

  assign terms[13] = nanoseconds;
  assign terms[14] = compensation;

  // reduce 15 rows to 5
  for (genvar i = 0; i < 5; i++) begin : g_level1
    assign {level1[2*i+1], level1[2*i]} = compress(terms[3*i], terms[3*i+1], terms[3*i+2]);
  end

  for (genvar i = 0; i < 3; i++) begin : g_level2
    assign {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
  end

  assign level2[6] = level1[9];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
  end

  assign level3[4] = level2[6];

  // reduce 5 rows to 2
  assign {level4[1], level4[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level4[3], level4[2]} = {rows[4], rows[3]};
  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2]              = level4[3];
  assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);

  always_ff @(posedge clk) begin
    rows        <= level3;
    row_pair    <= level6;
    sender_time <= row_pair[0] + row_pair[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !servo_enable) begin
      rows_valid   <= 1'b0;
      pair_valid   <= 1'b0;
      sender_valid <= 1'b0;
    end else begin
      rows_valid   <= message_done;
      pair_valid   <= rows_valid;
      sender_valid <= pair_valid;
    end
  end

  // delay sample
  logic signed [31:0] sample;
  logic               sample_valid;

  always_ff @(posedge clk) begin
    if (sender_valid) begin
      sample <= stamp - sender_time;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !servo_enable) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= sender_valid;
    end
  end

  // distances to the estimate and the reference
  logic signed [31:0] estimate;
  logic signed [31:0] reference;
  logic signed [31:0] est_diff;
  logic signed [31:0] error;
  logic               first_sample;
  logic               check_valid;

  // Differences wrap at 2^32 like the delay itself, so a sample near the
  // wrap is still measured by its short way round.
  always_ff @(posedge clk) begin
    est_diff     <= sample - estimate;
    error        <= locked ? sample - reference : '0;
    first_sample <= !locked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !servo_enable) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= sample_valid;
    end
  end

  // outlier test and loop terms
  logic signed [32:0] diff_wide;
  logic signed [32:0] window_wide;
  logic signed [31:0] est_step;
  logic signed [31:0] p_term;
  logic signed [31:0] i_step;
  logic               outlier;
  logic               first_update;
  logic               update_valid;
  logic               reseed;

  assign diff_wide   = 33'(est_diff);
  assign window_wide = signed'({1'b0, window});

  // Test d < -w as ~d >= w, which needs no negation ahead of the compare.
  // The error holds between samples, so the proportional term is loaded
  // again in the update stage, and a re-seeding sample clears it there for
  // the PI sum of the next cycle.
  always_ff @(posedge clk) begin
    est_step     <= est_diff >>> est_shift;
    p_term       <= reseed ? 32'sd0 : error >>> kp_shift;
    i_step       <= error >>> ki_shift;
    outlier      <= !first_sample && (diff_wide > window_wide || ~diff_wide >= window_wide);
    first_update <= first_sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !servo_enable) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= check_valid;
    end
  end

  // run of rejected samples
  logic [3:0]         run_count;
  logic signed [35:0] run_sum;
  logic signed [35:0] run_total;
  logic signed [35:0] run_mean;
  logic [2:0]         run_shift;
  logic [4:0]         run_length;
  logic               run_over;
  logic               reject;
  logic               reseed_apply;
  logic signed [31:0] reseed_mean;

  assign reject     = update_valid && outlier;
  assign run_shift  = reseed_shift > 3'd4 ? 3'd4 : reseed_shift;
  assign run_length = 5'd1 << run_shift;

  // A shift lowered below the count in mid-run starts a new run, because the
  // sum no longer divides by a power of two.
  assign run_over     = {1'b0, run_count} >= run_length;
  assign run_total    = (run_over ? 36'sd0 : run_sum) + 36'(est_diff);
  assign run_mean     = run_total >>> run_shift;
  assign reseed       = reject && run_shift != '0 && !run_over && {1'b0, run_count} + 5'd1 == run_length;

  // Move the estimate and the reference one cycle after the re-seeding
  // sample, since the sum, the shift and the add to the estimate do not fit
  // in one cycle. Samples are issued at least five cycles apart, so no
  // sample meets the pending move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reseed_apply <= 1'b0;
    end else begin
      reseed_apply <= reseed;
    end
  end

  always_ff @(posedge clk) begin
    if (reseed) begin
      reseed_mean <= run_mean[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !servo_enable || accept || reseed || (reject && run_shift == '0)) begin
      run_count <= '0;
      run_sum   <= '0;
    end else if (reject) begin
      run_count <= run_over ? 4'd1 : run_count + 4'd1;
      run_sum   <= run_total;
    end
  end

  // estimate, reference and integral
  logic signed [32:0] integral_sum;
  logic signed [31:0] integral;
  logic               accept;
  logic               pi_valid;

  assign accept       = update_valid && !outlier;
  assign integral_sum = 33'(integral) + 33'(i_step);

  always_ff @(posedge clk) begin
    if (accept) begin
      estimate   <= first_update ? sample : estimate + est_step;
    end else if (reseed_apply) begin
      estimate   <= estimate + reseed_mean;
    end
    if (accept && first_update) begin
      reference  <= sample;
    end else if (reseed_apply) begin
      reference  <= estimate + reseed_mean;
    end
  end

  // check
  sample_after_reseed: assert property (@(posedge clk) disable iff (!rst_n) !(reseed_apply && update_valid))
    else $error("delay sample in the cycle of a re-seed's move");

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay <= '0;
      ev_sample  <= 1'b0;
      ev_outlier <= 1'b0;
      ev_reseed  <= 1'b0;
    end else begin
      ev_sample  <= accept;
      ev_outlier <= reject;
      ev_reseed  <= reseed;
      if (accept) begin
        last_delay <= sample;
      end
    end
  end

  // Saturate the integral at 32 bits rather than let it wrap.
  always_ff @(posedge clk) begin
    if (!rst_n || !servo_enable) begin
      locked   <= 1'b0;
      integral <= '0;
      pi_valid <= 1'b0;
    end else begin
      pi_valid <= accept || reseed;
      if (accept) begin
        locked <= 1'b1;
      end
      if (accept && integral_sum[32] != integral_sum[31]) begin
        integral <= integral_sum[32] ? SUM_MIN : SUM_MAX;
      end else if (accept) begin
        integral <= integral_sum[31:0];
      end
    end
  end

  // trim
  logic signed [32:0] pi_sum;
  logic signed [23:0] trim_next;
  logic               pi_high;
  logic               pi_low;

  always_ff @(posedge clk) begin
    if (!rst_n || !servo_enable) begin
      pi_sum <= '0;
    end else if (pi_valid) begin
      pi_sum <= 33'(p_term) + 33'(integral);
    end
  end

  // limit the negated sum to the trim range
  assign pi_high = !pi_sum[32] && (pi_sum[31:23] != '0);
  assign pi_low  = pi_sum[32] && (pi_sum[31:23] != '1 || pi_sum[22:0] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_next  <= '0;
      trim       <= '0;
      trim_valid <= 1'b0;
    end else begin
      trim_next  <= pi_high ? -TRIM_LIMIT : pi_low ? TRIM_LIMIT : -pi_sum[23:0];
      trim       <= trim_next;
      trim_valid <= trim_next != trim;
    end
  end

  // PLL loop on lane 0 fill
  logic signed [5:0]  fill_error;
  logic               fill_valid;
  logic [31:0]        kp_term;
  logic [31:0]        ki_term;
  logic               ki_valid;
  logic [31:0]        pll_integral;
  logic [31:0]        pll_base;
  logic [31:0]        word_next;
  logic               word_changed;

  logic target_valid;

  // Take the first fill after lane 0 starts as the target, so the loop keeps
  // the lane latency that the start gave, and hold the loop while the lane
  // is stopped so the integral does not wind up on an empty FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n || !pll_enable) begin
      fill_error   <= '0;
      fill_valid   <= 1'b0;
      ki_valid     <= 1'b0;
      pll_integral <= '0;
      fill_target  <= '0;
      target_valid <= 1'b0;
    end else begin
      fill_valid <= bf_start && lane_running && target_valid;
      ki_valid   <= fill_valid;
      if (!lane_running) begin
        target_valid <= 1'b0;
      end else if (bf_start && !target_valid) begin
        fill_target  <= lane_fill;
        target_valid <= 1'b1;
        fill_error   <= '0;
      end else if (bf_start) begin
        fill_error <= {1'b0, lane_fill} - {1'b0, fill_target};
      end
      if (ki_valid) begin
        pll_integral <= pll_integral + ki_term;
      end
    end
  end

  always_ff @(posedge clk) begin
    kp_term   <= 32'(fill_error) << pll_kp_shift;
    ki_term   <= 32'(fill_error) << pll_ki_shift;
    pll_base  <= pll_nominal + kp_term;
    word_next <= pll_base + pll_integral;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_freq_word   <= '0;
      word_changed    <= 1'b0;
      pll_freq_update <= 1'b0;
    end else begin
      pll_freq_word   <= word_next;
      word_changed    <= word_next != pll_freq_word;
      pll_freq_update <= word_changed;
    end
  end

  // invariants
  for (genvar p = 0; p < 2; p++) begin : g_hold_check
    assert property (@(posedge clk) disable iff (!rst_n) !(sample_end[p] && servo_enable && hold_full[p] && !(issue && issue_port == p)))
      else $error("delay sample of port %0d ended while its hold was still full", p);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(sample_valid && (check_valid || update_valid)))
    else $error("delay sample entered while the estimate was being updated");

  assert property (@(posedge clk) disable iff (!rst_n) trim >= -TRIM_LIMIT)
    else $error("trim below its limit");

endmodule
