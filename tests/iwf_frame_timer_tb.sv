// Frame timer testbench

`timescale 1ps/1fs

module iwf_frame_timer_tb;

  localparam logic [127:0] MODULUS = 128'h00000C3500000000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               tu_frame_sync = 1'b0;
  logic               sync_arm = 1'b0;
  logic [11:0]        sync_bfn = '0;
  logic               sync_armed;
  logic               opt7 = 1'b0;
  logic [31:0]        inc_nominal = 32'hE77B425F;
  logic signed [23:0] trim = '0;
  logic               trim_valid = 1'b0;
  logic [31:0]        time_ns;
  logic [31:0]        time_gray;
  logic               step10;
  logic [6:0]         pos10;
  logic               step7;
  logic [4:0]         pos7;
  logic               bf_start;
  logic [7:0]         bf_x;
  logic [7:0]         hfn;
  logic [11:0]        bfn;

  iwf_frame_timer dut (.*);

  always #452.112 clk = ~clk;

  // model state
  longint unsigned acc;
  longint unsigned acc_prev;
  longint          word_base;
  int              skip_left;
  logic [31:0]     inc_now;
  logic [31:0]     nominal_prev;
  bit              pend_valid [3];
  logic [31:0]     pend_value [3];
  bit              m_sync_pin;
  bit              m_armed;
  bit              sync_step_next;
  logic [11:0]     bfn_origin;
  longint          word_prev;
  longint unsigned cycle;
  int              errors;
  longint          steps_seen;
  longint          steps7_seen;
  bit              opt7_prev;
  bit              count_rebase;
  longint          count_base;
  longint          count_base_ns;
  longint          last_step_cycle;
  int              skip_spacing;
  int              spacing_count [8];
  logic [31:0]     gray_prev;
  logic [31:0]     time_prev;

  // lane words since reset, which a sync does not change
  function automatic longint word_index(longint unsigned a);
    logic [127:0] scaled;
    scaled = 128'(a) * 128'd1152;
    return longint'(scaled / MODULUS);
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // compare outputs of this cycle with the model
  task automatic check_outputs();
    longint w;
    longint frame;
    bit     exp_step;
    bit     natural;
    longint count;
    longint per_period;
    logic [6:0]  exp_pos10;
    logic [7:0]  exp_x;
    logic [7:0]  exp_hfn;
    logic [11:0] exp_bfn;
    w = word_index(acc_prev);
    natural = w != word_prev;

    // word 0 of a sync takes the place of the next word of the option in force
    if (sync_step_next) word_base = w;
    if (natural && skip_left > 0) begin
      skip_left--;
      word_base = w;
      natural = 0;
    end
    exp_step = sync_step_next || natural;
    exp_pos10 = 7'((w - word_base) % 96);
    frame = (w - word_base) / 96;
    exp_x = 8'(frame % 256);
    exp_hfn = 8'((frame / 256) % 150);
    exp_bfn = 12'(bfn_origin + 12'(frame / 38400));
    if (time_ns !== 32'(acc_prev >> 32)) fail($sformatf("time_ns %0d expected %0d", time_ns, acc_prev >> 32));
    if (time_gray !== (time_ns ^ (time_ns >> 1))) fail("time_gray is not the Gray code of time_ns");
    if ($countones(time_gray ^ gray_prev) > 1) fail("time_gray changed in more than one bit");
    if (step10 !== exp_step) fail($sformatf("step10 %0b expected %0b (word %0d)", step10, exp_step, w));
    if (pos10 !== exp_pos10) fail($sformatf("pos10 %0d expected %0d", pos10, exp_pos10));
    if (pos7 !== 5'(exp_pos10 / 3)) fail($sformatf("pos7 %0d expected %0d", pos7, exp_pos10 / 3));
    if (step7 !== (exp_step && exp_pos10 % 3 == 0)) fail("step7 wrong");
    if (bf_start !== (exp_step && exp_pos10 == 0)) fail("bf_start wrong");
    if (bf_x !== exp_x) fail($sformatf("bf_x %0d expected %0d", bf_x, exp_x));
    if (hfn !== exp_hfn) fail($sformatf("hfn %0d expected %0d", hfn, exp_hfn));
    if (bfn !== exp_bfn) fail($sformatf("bfn %0d expected %0d", bfn, exp_bfn));
    if (sync_armed !== m_armed) fail("sync_armed wrong");
    if (step10) begin
      steps_seen++;
      if (skip_spacing == 0 && last_step_cycle >= 0) begin
        if (cycle - last_step_cycle < 2 || cycle - last_step_cycle > 4) fail($sformatf("word spacing %0d", cycle - last_step_cycle));
        spacing_count[cycle - last_step_cycle]++;
      end
      if (skip_spacing > 0) skip_spacing--;
      last_step_cycle = longint'(cycle);
    end
    if (step7) steps7_seen++;

    // 1152 option-10 or 384 option-7 words in every 3125 ns, syncs included
    if (opt7 != opt7_prev) count_rebase = 1;
    opt7_prev = opt7;
    if (skip_left == 0 && !sync_step_next && time_ns != time_prev && time_ns % 3125 == 0) begin
      count = opt7 ? steps7_seen : steps_seen;
      per_period = opt7 ? 384 : 1152;
      if (count_rebase) begin
        count_base = count;
        count_base_ns = longint'(time_ns);
        count_rebase = 0;
      end else if (count - count_base != (longint'(time_ns) - count_base_ns) / 3125 * per_period) begin
        fail($sformatf("%0d option-%0d steps in %0d ns", count - count_base, opt7 ? 7 : 10, longint'(time_ns) - count_base_ns));
      end
    end
    gray_prev = time_gray;
    time_prev = time_ns;
    word_prev = w;
  endtask

  // advance the model by the inputs of this cycle
  task automatic advance_model();
    bit fire;
    fire = m_sync_pin && m_armed;
    if (pend_valid[2]) inc_now = pend_value[2];
    acc_prev = acc;
    acc = acc + 64'(inc_now);
    sync_step_next = 0;
    if (fire) begin
      bfn_origin = sync_bfn;
      sync_step_next = 1;
      skip_spacing = 2;
      skip_left += opt7 ? 3 - int'(word_prev - word_base) % 3 : 1;
    end
    pend_valid[2] = pend_valid[1];
    pend_value[2] = pend_value[1];
    pend_valid[1] = pend_valid[0];
    pend_value[1] = pend_value[0];
    pend_valid[0] = trim_valid || (inc_nominal != nominal_prev);
    pend_value[0] = inc_nominal + 32'(trim);
    nominal_prev = inc_nominal;
    m_armed = sync_arm || (m_armed && !m_sync_pin);
    m_sync_pin = tu_frame_sync;
  endtask

  task automatic tick();
    check_outputs();
    advance_model();
    cycle++;
  endtask

  // wait for the next cycle and drop last cycle's pulses
  task automatic next_edge();
    @(negedge clk);
    sync_arm = 1'b0;
    trim_valid = 1'b0;
    tu_frame_sync = 1'b0;
  endtask

  task automatic run(input longint n);
    repeat (n) begin
      next_edge();
      tick();
    end
  endtask

  // drive inputs for the next cycle, then run it
  task automatic one(input bit sync_in, input bit arm_in, input bit trim_in, input logic signed [23:0] trim_value);
    next_edge();
    tu_frame_sync = sync_in;
    sync_arm = arm_in;
    trim_valid = trim_in;
    if (trim_in) trim = trim_value;
    tick();
  endtask

  task automatic random_trims(input longint n, input int max_gap);
    longint done;
    int gap;
    done = 0;
    while (done < n) begin
      gap = $urandom_range(max_gap, 1);
      run(gap - 1);
      one(1'b0, 1'b0, 1'b1, 24'($urandom_range(32'h00FFFFFE, 0)) - 24'sh7FFFFF);
      done += gap;
    end
  endtask

  // one directed sync, checked at the pin cycle plus two
  task automatic directed_sync(input logic [11:0] bfn_value, input int hold, input bit with_trim);
    sync_bfn = bfn_value;
    one(1'b0, 1'b1, 1'b0, '0);
    run(5);
    for (int k = 0; k < hold || k < 3; k++) begin
      next_edge();
      tu_frame_sync = k < hold;
      if (with_trim && k < 2) begin
        trim_valid = 1'b1;
        trim = 24'sh012345;
      end
      if (k == 2) begin
        $display("  sync at pin cycle %0d: step10 %0b bf_start %0b pos10 %0d x %0d hfn %0d bfn %0d armed %0b", cycle - 2, step10, bf_start, pos10, bf_x, hfn, bfn, sync_armed);
        if (!(step10 && bf_start && step7 && pos10 == 0 && pos7 == 0 && bf_x == 0 && hfn == 0 && bfn == bfn_value))
          fail("basic frame did not start two cycles after the pin cycle");
        if (sync_armed) fail("arm not cleared by the sync");
      end
      tick();
    end
  endtask

  initial begin
    longint unsigned wrap_end;
    errors = 0;
    steps_seen = 0;
    steps7_seen = 0;
    opt7_prev = 0;
    count_rebase = 0;
    count_base = 0;
    count_base_ns = 0;
    last_step_cycle = -1;
    skip_spacing = 0;
    acc = 0;
    acc_prev = 0;
    word_base = 0;
    skip_left = 0;
    inc_now = 0;
    nominal_prev = 0;
    pend_valid = '{0, 0, 0};
    m_sync_pin = 0;
    m_armed = 0;
    sync_step_next = 0;
    bfn_origin = 0;
    word_prev = 0;
    cycle = 0;
    gray_prev = 0;
    time_prev = 0;

    repeat (20) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    tick();

    $display("phase 1: nominal increment, 40 periods of 1152 words");
    run(40 * 3456);
    $display("  steps %0d at %0d ns", steps_seen, time_ns);

    $display("phase 2: random trims, 100 periods");
    random_trims(100 * 3456, 400);
    $display("  steps %0d at %0d ns", steps_seen, time_ns);

    $display("phase 3: trims on consecutive cycles and changes of the nominal");
    repeat (50) one(1'b0, 1'b0, 1'b1, 24'($urandom_range(32'h00FFFFFE, 0)) - 24'sh7FFFFF);
    run(3000);
    next_edge();
    inc_nominal = 32'hE7000000;
    tick();
    run(5000);
    // a trim change without trim_valid waits for the next load
    next_edge();
    trim = 24'sh7FFFFF;
    tick();
    run(2000);
    next_edge();
    inc_nominal = 32'hE77B425F;
    tick();
    run(5000);

    $display("phase 4: extreme trims");
    one(1'b0, 1'b0, 1'b1, 24'sh7FFFFF);
    run(20 * 3456);
    one(1'b0, 1'b0, 1'b1, -24'sh7FFFFF);
    run(20 * 3456);
    one(1'b0, 1'b0, 1'b1, 24'sh000000);
    run(3456);
    $display("  spacing 2: %0d  3: %0d  4: %0d", spacing_count[2], spacing_count[3], spacing_count[4]);
    if (spacing_count[2] == 0 || spacing_count[4] == 0) fail("spacings of 2 and 4 cycles not both seen");
    $display("  steps %0d at %0d ns", steps_seen, time_ns);

    $display("phase 5: frame sync");
    one(1'b1, 1'b0, 1'b0, '0);
    run(400);
    directed_sync(12'd1234, 1, 0);
    run(1000);
    directed_sync(12'd77, 4, 0);
    run(1000);
    directed_sync(12'd2000, 1, 1);
    run(700);
    // arm again in the cycle that fires, so the arm stays set
    one(1'b0, 1'b1, 1'b0, '0);
    run(3);
    one(1'b1, 1'b0, 1'b0, '0);
    one(1'b0, 1'b1, 1'b0, '0);
    run(3);
    if (!sync_armed) fail("arm written in the firing cycle was lost");
    one(1'b1, 1'b0, 1'b0, '0);
    run(2000);
    random_trims(20 * 3456, 300);
    $display("  steps %0d at %0d ns", steps_seen, time_ns);

    $display("phase 6: syncs at every phase of the word grid, option 10 and option 7");
    for (int k = 0; k < 96; k++) begin
      opt7 = k >= 48;
      one(1'b0, 1'b1, 1'b0, '0);
      run(100 + k % 12);
      one(1'b1, 1'b0, 1'b0, '0);
      // a second sync while the first still drops steps, armed in the firing cycle
      if (k % 4 == 3) begin
        one(1'b0, 1'b1, 1'b0, '0);
        run(k % 9);
        one(1'b1, 1'b0, 1'b0, '0);
      end
      if (k % 8 == 7) one(1'b0, 1'b0, 1'b1, 24'($urandom_range(32'h00FFFFFE, 0)) - 24'sh7FFFFF);
      run(200);
    end
    opt7 = 1'b0;
    run(3456);
    $display("  steps %0d at %0d ns", steps_seen, time_ns);

    if ($test$plusargs("short")) begin
      $display("phase 7 skipped");
    end else begin
      $display("phase 7: X, hyperframe and BFN wrap from BFN 4095");
      directed_sync(12'd4095, 1, 0);
      wrap_end = cycle + 64'd11200000;
      while (cycle < wrap_end) random_trims(100000, 5000);
      $display("  bfn %0d hfn %0d x %0d", bfn, hfn, bf_x);
      if (bfn != 0) fail("BFN did not wrap to 0 after one radio frame");
    end

    $display("cycles %0d, steps %0d, errors %0d", cycle, steps_seen, errors);
    if (errors == 0) $display("PASS iwf_frame_timer_tb");
    else $display("FAIL iwf_frame_timer_tb");
    $finish;
  end

endmodule
