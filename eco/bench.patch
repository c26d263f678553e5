--- a/model/iwf_model_pkg.sv
+++ b/model/iwf_model_pkg.sv
@@ -31,6 +31,7 @@
   localparam logic [11:0] R_PLL_GAINS      = 12'h038;
   localparam logic [11:0] R_PLL_WORD       = 12'h03C;
   localparam logic [11:0] R_LANE_FILL      = 12'h080;
+  localparam logic [11:0] R_SERVO_RESEEDS  = 12'h084;
 
   // port counters, 0x20 apart
   localparam logic [11:0] R_RX_FRAMES      = 12'h040;
@@ -93,7 +94,7 @@
     case (addr)
       R_ID, R_STATUS, R_TIME_NS, R_FRAME, R_TRIM, R_SERVO_DELAY, R_PLL_WORD, R_LANE_FILL: return REG_RO;
       R_CONTROL, R_SYNC_BFN, R_INC_NOMINAL, R_SERVO_WINDOW, R_SERVO_GAINS, R_PLL_NOMINAL, R_PLL_GAINS: return REG_RW;
-      R_SERVO_SAMPLES, R_SERVO_OUTLIERS: return REG_COUNTER;
+      R_SERVO_SAMPLES, R_SERVO_OUTLIERS, R_SERVO_RESEEDS: return REG_COUNTER;
       default: ;
     endcase
     if (addr >= 12'h040 && addr <= 12'h07C && (addr & 12'h01F) <= 12'h010) return REG_COUNTER;
@@ -117,7 +118,7 @@
       R_SYNC_BFN:     return 32'h0000_0FFF;
       R_INC_NOMINAL:  return 32'hFFFF_FFFF;
       R_SERVO_WINDOW: return 32'hFFFF_FFFF;
-      R_SERVO_GAINS:  return 32'h001F_1F1F;
+      R_SERVO_GAINS:  return 32'h071F_1F1F;
       R_PLL_NOMINAL:  return 32'hFFFF_FFFF;
       R_PLL_GAINS:    return 32'h0000_1F1F;
       default:        return 32'h0;
@@ -133,10 +134,10 @@
       endcase
     end
     case (addr)
-      R_ID:           return {16'h4957, 8'd1, 8'(contexts)};
+      R_ID:           return {16'h4957, 8'd2, 8'(contexts)};
       R_INC_NOMINAL:  return 32'hE77B_425F;
       R_SERVO_WINDOW: return 32'd1000;
-      R_SERVO_GAINS:  return 32'h0003_0804;
+      R_SERVO_GAINS:  return 32'h0303_0804;
       R_PLL_NOMINAL:  return 32'h8000_0000;
       R_PLL_GAINS:    return 32'h0000_0004;
       R_PLL_WORD:     return 32'h8000_0000;
@@ -314,13 +315,64 @@
     int     kp_shift = 4;
     int     ki_shift = 8;
     int     est_shift = 3;
+    int     reseed_shift = 3;
     int     samples;
     int     outliers;
+    int     reseeds;
+    int     run_count;
+    longint run_sum;
 
     function longint shift_down(longint value, int shift);
       return value >>> shift;
     endfunction
 
+    function void limit_trim();
+      if (trim > 64'sd8388607) trim = 64'sd8388607;
+      if (trim < -64'sd8388607) trim = -64'sd8388607;
+    endfunction
+
+    function void clear_run();
+      run_count = 0;
+      run_sum = 0;
+    endfunction
+
+    // Disabling drops the reference, the integral and the run, and the trim returns to zero.
+    function void set_enable(bit value);
+      enabled = value;
+      if (value) return;
+      have_ref = 0;
+      integral = 0;
+      trim = 0;
+      clear_run();
+    endfunction
+
+    function bit outlier(longint delay);
+      return have_ref && (delay - estimate > window || estimate - delay > window);
+    endfunction
+
+    function int run_length();
+      return 1 << (reseed_shift > 4 ? 4 : reseed_shift);
+    endfunction
+
+    // count a rejected sample into the run, and re-seed at its end
+    function void reject(longint delay);
+      outliers++;
+      if (reseed_shift == 0) begin
+        clear_run();
+        return;
+      end
+      if (run_count >= run_length()) clear_run();
+      run_count++;
+      run_sum += delay - estimate;
+      if (run_count < run_length()) return;
+      estimate += shift_down(run_sum, reseed_shift > 4 ? 4 : reseed_shift);
+      ref_delay = estimate;
+      trim = -integral;
+      limit_trim();
+      reseeds++;
+      clear_run();
+    endfunction
+
     // returns 1 when accepted
     function bit sample(longint delay);
       longint error;
@@ -331,20 +383,21 @@
         estimate = delay;
         last_delay = delay;
         samples++;
+        clear_run();
         return 1;
       end
-      if (delay - estimate > window || estimate - delay > window) begin
-        outliers++;
+      if (outlier(delay)) begin
+        reject(delay);
         return 0;
       end
       samples++;
+      clear_run();
       last_delay = delay;
       estimate += shift_down(delay - estimate, est_shift);
       error = delay - ref_delay;
       integral += shift_down(error, ki_shift);
       trim = -(shift_down(error, kp_shift) + integral);
-      if (trim > 64'sd8388607) trim = 64'sd8388607;
-      if (trim < -64'sd8388607) trim = -64'sd8388607;
+      limit_trim();
       return 1;
     endfunction
   endclass
--- a/tb/meldorf_iwf_tb.sv
+++ b/tb/meldorf_iwf_tb.sv
@@ -416,9 +416,10 @@
   // delay sample as the bench aims it, relative to the arrival stamp estimate
   longint dm_target [int];
   bit     servo_on;
+  bit     servo_manual;
 
   function automatic void dm_sample(eth_frame f);
-    if (!servo_on) return;
+    if (!servo_on || servo_manual) return;
     if (f.action > 8'd1) return;
     if (dm_target.exists(f.meas_id)) void'(model.servo.sample(dm_target[f.meas_id]));
   endfunction
@@ -1024,7 +1025,7 @@
     end
     control_bits = value & 32'h0000_0301;
     servo_on = value[CTL_SERVO_ENABLE];
-    model.servo.enabled = servo_on;
+    model.servo.set_enable(servo_on);
     wr(R_CONTROL, value);
   endtask
 
@@ -1060,7 +1061,7 @@
     #(3.7);
     set_reset("cfg", 1);
     rd(R_ID, v);
-    if (v[31:8] !== 24'h4957_01) fail($sformatf("ID reads %08h", v));
+    if (v[31:16] !== 16'h4957) fail($sformatf("ID reads %08h", v));
     contexts = int'(v[7:0]);
     if (contexts < 8 || contexts > 24) fail($sformatf("ID gives %0d contexts", contexts));
     model.contexts = contexts;
@@ -1353,7 +1354,7 @@
     say("unmapped and misaligned addresses");
     wr(R_SYNC_BFN, 32'h123);
     bad = '{12'h001, 12'h002, 12'h003, 12'h00D, 12'h00E, 12'h00F, 12'h054, 12'h058, 12'h05C, 12'h074,
-            12'h078, 12'h07C, 12'h084, 12'h0FC, 12'h100, 12'h3FC, 12'h405, 12'h418, 12'h41C, 12'h430,
+            12'h078, 12'h07C, 12'h088, 12'h0FC, 12'h100, 12'h3FC, 12'h405, 12'h418, 12'h41C, 12'h430,
             12'h43C, 12'h42F, 12'hFFC};
     bad.push_back(ctx_reg(contexts, C_CONTROL));
     bad.push_back(ctx_reg(contexts, C_MESSAGES));
@@ -2255,6 +2256,431 @@
     write_control(32'h0);
   endtask
 
+  // Release 1.3 servo cases. The model takes each accepted sample as the
+  // block measured it (SERVO_DELAY), and each rejected one as aimed plus the
+  // last measured offset, so a re-seed's mean is known to a few ns. The first
+  // accepted sample after a re-seed fixes the reference from TRIM.
+  localparam int MEAN_SLACK = 4;
+
+  longint dm_offset = -8;
+  bit     mean_open;
+  int     dm_port;
+
+  // measured delay taken on the 32-bit circle next to the model's value
+  function automatic longint unwrap(logic [31:0] value, longint near);
+    return near + longint'($signed(value - 32'(near)));
+  endfunction
+
+  task automatic check_servo_counts(string when);
+    logic [31:0] v;
+    rd(R_SERVO_SAMPLES, v);
+    check_count({"SERVO_SAMPLES ", when}, v, model.servo.samples);
+    rd(R_SERVO_OUTLIERS, v);
+    check_count({"SERVO_OUTLIERS ", when}, v, model.servo.outliers);
+    rd(R_SERVO_RESEEDS, v);
+    check_count({"SERVO_RESEEDS ", when}, v, model.servo.reseeds);
+  endtask
+
+  task automatic check_trim(string when);
+    logic [31:0] v;
+    rd(R_TRIM, v);
+    check_count({"TRIM ", when}, longint'($signed(v)), model.servo.trim);
+  endtask
+
+  // pick the reference that explains the block's TRIM after its first sample past a re-seed
+  task automatic settle_mean(longint measured);
+    logic [31:0] v;
+    servo_model trial;
+    longint centre = model.servo.estimate;
+    longint found = centre;
+    bit matched = 0;
+    rd(R_TRIM, v);
+    for (int d = 0; d <= 2 * MEAN_SLACK && !matched; d++) begin
+      longint m = centre + ((d % 2) ? -(d + 1) / 2 : d / 2);
+      trial = new model.servo;
+      trial.estimate = m;
+      trial.ref_delay = m;
+      void'(trial.sample(measured));
+      if (trial.trim == longint'($signed(v))) begin
+        found = m;
+        matched = 1;
+      end
+    end
+    check(matched, $sformatf("TRIM %0d after the re-seed fits no reference within %0d ns of the run's mean %0d",
+                                  $signed(v), MEAN_SLACK, centre));
+    model.servo.estimate = found;
+    model.servo.ref_delay = found;
+    mean_open = 0;
+    void'(model.servo.sample(measured));
+    say($sformatf("re-seeded at %0d ns, the run's mean as aimed %0d ns", found, centre));
+  endtask
+
+  // One sample aimed at target ns. A sample at the window may fall on either side of
+  // the window, so the block's counters decide and the model is checked
+  // against the measured delay afterwards.
+  task automatic servo_sample(longint target, bit on_window = 0, bit counts = 1);
+    logic [31:0] v;
+    longint guess = target + dm_offset;
+    longint measured;
+    bit accept;
+    int reseeds = model.servo.reseeds;
+    send_dm(dm_port, target);
+    dm_port = 1 - dm_port;
+    #(150.0);
+    if (on_window) begin
+      rd(R_SERVO_SAMPLES, v);
+      accept = v != 32'(model.servo.samples);
+    end else begin
+      accept = !model.servo.outlier(guess);
+    end
+    if (accept) begin
+      rd(R_SERVO_DELAY, v);
+      measured = unwrap(v, guess);
+      check(!model.servo.have_ref || (measured >= guess - 3 && measured <= guess + 3),
+            $sformatf("SERVO_DELAY %0d for a sample aimed at about %0d", measured, guess));
+      check(!model.servo.outlier(measured), $sformatf("sample %0d ns from the estimate accepted, window %0d",
+                                                      measured - model.servo.estimate, model.servo.window));
+      dm_offset = measured - target;
+      if (mean_open) settle_mean(measured);
+      else void'(model.servo.sample(measured));
+    end else begin
+      if (on_window && !model.servo.outlier(guess)) guess = model.servo.estimate + model.servo.window + 1;
+      void'(model.servo.sample(guess));
+      if (model.servo.reseeds != reseeds) mean_open = 1;
+    end
+    if (counts) begin
+      check_servo_counts($sformatf("after a sample aimed at %0d", target));
+      check_trim($sformatf("after a sample aimed at %0d", target));
+    end
+  endtask
+
+  // The cases are a script of steps played by one loop, because every call
+  // of a task that waits is expanded in place by Verilator: written as plain
+  // calls, the cases doubled the bench's C++ and its build time.
+  typedef enum int {
+    SO_SAY, SO_RESET_VALUES, SO_GAINS, SO_WINDOW, SO_START, SO_STOP, SO_LEVEL_AT, SO_LEVEL_FROM,
+    SO_SAMPLE, SO_RUN, SO_AIM, SO_COUNTS, SO_TRIM, SO_LOCKED, SO_RESEEDS, SO_MARK, SO_STEP_RESULT,
+    SO_DELTA, SO_DELAY_KEPT, SO_WRAPPED, SO_EDGE, SO_SWEEP, SO_CORE_RESET
+  } servo_op_e;
+
+  typedef struct {
+    servo_op_e op;
+    longint    value;
+    int        count;
+    bit        quiet;
+    string     text;
+  } servo_step_t;
+
+  servo_step_t servo_script [$];
+
+  function automatic void so(servo_op_e op, longint value = 0, int count = 0, bit quiet = 0, string text = "");
+    servo_step_t step;
+    step.op = op;
+    step.value = value;
+    step.count = count;
+    step.quiet = quiet;
+    step.text = text;
+    servo_script.push_back(step);
+  endfunction
+
+  // gains in the register's layout
+  function automatic longint gains(int kp, int ki, int est, int reseed);
+    return longint'({5'd0, 3'(reseed), 3'd0, 5'(est), 3'd0, 5'(ki), 3'd0, 5'(kp)});
+  endfunction
+
+  function automatic void build_servo_script();
+    so(SO_SAY, 0, 0, 0, "reset values of SERVO_GAINS and SERVO_RESEEDS");
+    so(SO_RESET_VALUES);
+
+    so(SO_SAY, 0, 0, 0, "lasting step of 5,000 ns with noise at RESEED_SHIFT 3");
+    so(SO_GAINS, gains(0, 2, 3, 3));
+    so(SO_LEVEL_AT, 0);
+    so(SO_START, 0);
+    for (int k = 1; k <= 4; k++) so(SO_SAMPLE, 100 + 7 * k);
+    so(SO_MARK);
+    so(SO_RUN, 5000, 7);
+    so(SO_LOCKED, 0, 0, 0, "in the run");
+    so(SO_RUN, 5000, 1);
+    so(SO_DELAY_KEPT);
+    so(SO_LOCKED, 0, 0, 0, "after the re-seed");
+    for (int k = 0; k < 16; k++) so(SO_SAMPLE, 5000 + 20 - 3 * k);
+    so(SO_STEP_RESULT);
+
+    so(SO_SAY, 0, 0, 0, "RESEED_SHIFT lowered from 3 to 1 after two rejected samples, then two more re-seed");
+    so(SO_SAMPLE, -3000 + 37);
+    so(SO_SAMPLE, -3000 - 20);
+    so(SO_GAINS, gains(0, 2, 3, 1));
+    so(SO_SAMPLE, -3000 + 37);
+    so(SO_SAMPLE, -3000 - 20);
+    so(SO_RESEEDS, 2, 0, 0, "after RESEED_SHIFT 1");
+    for (int k = 0; k < 4; k++) so(SO_SAMPLE, -3000 + 5 * k);
+
+    for (int shift = 4; shift <= 7; shift++) begin
+      so(SO_SAY, 0, 0, 0, $sformatf("RESEED_SHIFT %0d: 16 rejected samples re-seed", shift));
+      so(SO_GAINS, gains(0, 2, 3, shift));
+      so(SO_LEVEL_FROM, (shift % 2) ? -4000 : 4000);
+      so(SO_RUN, 0, 15, 1);
+      so(SO_COUNTS, 0, 0, 0, $sformatf("after 15 rejected samples at RESEED_SHIFT %0d", shift));
+      so(SO_RUN, 0, 1);
+      so(SO_SAMPLE, 12);
+    end
+
+    so(SO_SAY, 0, 0, 0, "spikes of seven rejected samples between accepted ones: no re-seed");
+    so(SO_GAINS, gains(0, 2, 3, 3));
+    so(SO_LEVEL_FROM, 0);
+    for (int k = 0; k < 3; k++) begin
+      so(SO_RUN, (k == 1) ? -3000 : 3000, 7, 1);
+      so(SO_SAMPLE, 9 * k);
+    end
+    so(SO_COUNTS, 0, 0, 0, "after the spikes");
+    so(SO_TRIM, 0, 0, 0, "after the spikes");
+
+    so(SO_SAY, 0, 0, 0, "steps exactly at the window of 300 ns are accepted");
+    so(SO_GAINS, gains(0, 2, 0, 4));
+    so(SO_WINDOW, 300);
+    so(SO_EDGE, 300, 12);
+    so(SO_AIM, 40);
+    so(SO_WINDOW, 1000);
+
+    so(SO_SAY, 0, 0, 0, "RESEED_SHIFT raised from 3 to 4 after five rejected samples: the run goes on to 16");
+    so(SO_GAINS, gains(0, 2, 3, 3));
+    so(SO_LEVEL_FROM, 3000);
+    so(SO_RUN, 0, 5);
+    so(SO_GAINS, gains(0, 3, 3, 4));
+    so(SO_RUN, 0, 11);
+    so(SO_RESEEDS, 7, 0, 0, "after the lengthened run");
+    so(SO_SAMPLE, 15);
+
+    so(SO_SAY, 0, 0, 0, "RESEED_SHIFT lowered from 4 to 2 after ten rejected samples: a new run of four");
+    so(SO_GAINS, gains(0, 2, 3, 4));
+    so(SO_LEVEL_FROM, 0);
+    so(SO_RUN, 3000, 10);
+    so(SO_GAINS, gains(0, 3, 3, 2));
+    so(SO_RUN, 6000, 4);
+    so(SO_RESEEDS, 8, 0, 0, "after the shortened run");
+    so(SO_SAMPLE, 6000 - 11);
+
+    so(SO_SAY, 0, 0, 0, "RESEED_SHIFT 0 for one rejected sample clears the run");
+    so(SO_GAINS, gains(0, 2, 3, 3));
+    so(SO_LEVEL_FROM, -3000);
+    so(SO_RUN, 0, 5);
+    so(SO_GAINS, gains(0, 3, 3, 0));
+    so(SO_RUN, 0, 1);
+    so(SO_GAINS, gains(0, 3, 3, 3));
+    so(SO_RUN, 0, 7);
+    so(SO_RESEEDS, 8, 0, 0, "with seven rejected samples after the clear");
+    so(SO_RUN, 0, 1);
+    so(SO_SAMPLE, 8);
+
+    so(SO_SAY, 0, 0, 0, "other gains written during a run keep it");
+    so(SO_LEVEL_FROM, 3000);
+    so(SO_RUN, 0, 4);
+    so(SO_GAINS, gains(0, 2, 3, 3));
+    so(SO_RUN, 0, 4);
+    so(SO_RESEEDS, 10, 0, 0, "after a gains write in the run");
+    so(SO_SAMPLE, -17);
+
+    so(SO_SAY, 0, 0, 0, "SERVO_ENABLE cleared during a run");
+    so(SO_LEVEL_FROM, 0);
+    so(SO_RUN, 3000, 5);
+    so(SO_STOP);
+    so(SO_TRIM, 0, 0, 0, "with the servo off");
+    so(SO_LOCKED, 0, 0, 0, "with the servo off");
+    so(SO_START, 3000);
+    so(SO_LOCKED, 0, 0, 0, "after the enable");
+    so(SO_RUN, 0, 7);
+    so(SO_RUN, 0, 1);
+    so(SO_SAMPLE, 6);
+
+    so(SO_SAY, 0, 0, 0, "a run across the 2^32 wrap of the delay");
+    so(SO_STOP);
+    so(SO_GAINS, gains(0, 2, 3, 2));
+    so(SO_LEVEL_AT, 64'sd2147483647);
+    so(SO_START, -1500);
+    so(SO_SAMPLE, -1480);
+    so(SO_RUN, 1500, 4);
+    so(SO_SAMPLE, 1530);
+    so(SO_WRAPPED);
+    so(SO_STOP);
+    so(SO_LEVEL_AT, 0);
+    so(SO_START, 0);
+
+    so(SO_SAY, 0, 0, 0, "SERVO_RESEEDS cleared as a re-seed is counted, swept over the sample");
+    so(SO_GAINS, gains(0, 2, 3, 1));
+    so(SO_SWEEP, 0, 30);
+    so(SO_AIM, 12);
+    so(SO_COUNTS, 0, 0, 0, "after the sweep");
+
+    so(SO_SAY, 0, 0, 0, "RESEED_SHIFT 0 on the step of the first case: release 1.1's counts");
+    so(SO_STOP);
+    so(SO_GAINS, gains(0, 2, 3, 0));
+    so(SO_MARK);
+    so(SO_LEVEL_AT, 0);
+    so(SO_START, 0);
+    for (int k = 1; k <= 4; k++) so(SO_SAMPLE, 100 + 7 * k);
+    so(SO_RUN, 5000, 8);
+    for (int k = 0; k < 16; k++) so(SO_SAMPLE, 5000 + 20 - 3 * k, 0, k != 15);
+    so(SO_DELTA, 24, 5, 0, "after the step at RESEED_SHIFT 0");
+    so(SO_LOCKED, 0, 0, 0, "after the step at RESEED_SHIFT 0");
+
+    so(SO_SAY, 0, 0, 0, "core reset during a run");
+    so(SO_GAINS, gains(0, 2, 3, 3));
+    so(SO_RUN, 3000, 5);
+    so(SO_CORE_RESET);
+    so(SO_GAINS, gains(0, 2, 3, 3));
+    so(SO_START, 0);
+    so(SO_RUN, 3000, 7);
+    so(SO_RUN, 3000, 1);
+    so(SO_SAMPLE, 3000 + 14);
+    so(SO_LOCKED, 0, 0, 0, "at the end");
+    so(SO_STOP);
+  endfunction
+
+  // a run of rejected samples with noise about a level
+  task automatic servo_run(longint level, int count, bit quiet);
+    int noise [16] = '{-60, 40, -20, 70, -50, 10, 30, -13, 55, -35, 25, -65, 5, 45, -5, -40};
+    for (int k = 0; k < count; k++) servo_sample(level + noise[k % 16], 0, !quiet);
+  endtask
+
+  // samples aimed at exactly the window from the estimate, until two land there
+  task automatic servo_edge(longint window, int tries);
+    longint delay;
+    int accepted;
+    int steps = 0;
+    for (int k = 0; k < tries && steps < 2; k++) begin
+      delay = model.servo.estimate;
+      accepted = model.servo.samples;
+      servo_sample(model.servo.estimate + window - dm_offset, 1);
+      if (model.servo.samples != accepted && model.servo.last_delay - delay == window) steps++;
+    end
+    say($sformatf("%0d samples landed exactly on the window", steps));
+    check(steps == 2, "fewer than two samples landed exactly on the window and were accepted");
+  endtask
+
+  // Each trial clears SERVO_RESEEDS at a later point of the re-seeding sample.
+  // The write answers the count from before it, which tells whether the
+  // re-seed was counted before the clear.
+  task automatic servo_sweep(int trials);
+    longint level;
+    int before_clear = 0;
+    int after_clear = 0;
+    for (int k = 0; k < trials; k++) begin
+      logic [31:0] seen;
+      logic [31:0] remaining;
+      bit err, lost;
+      int count;
+      level = model.servo.estimate + ((k % 2) ? -3000 : 3000);
+      servo_run(level, 2, 1);
+      servo_run(level + 3000, 1, 1);
+      count = model.servo.reseeds;
+      fork
+        servo_sample(level + 3000 - 30, 0, 0);
+        begin
+          #(12.0 + 1.1 * real'(k));
+          csr_raw(1, R_SERVO_RESEEDS, 32'hFFFF_FFFF, seen, err, lost);
+        end
+      join
+      rd(R_SERVO_RESEEDS, remaining);
+      check(!err && ((seen == 32'(count) && remaining == 1) || (seen == 32'(count + 1) && remaining == 0)),
+            $sformatf("SERVO_RESEEDS write answered %0d and then read %0d, with %0d before the re-seed",
+                      seen, remaining, count));
+      if (remaining == 1) before_clear++;
+      else after_clear++;
+      model.servo.reseeds = remaining;
+    end
+    say($sformatf("clear before or with the re-seed %0d times, after it %0d times", before_clear, after_clear));
+    check(before_clear != 0 && after_clear != 0, "the sweep did not cross the re-seed");
+  endtask
+
+  task automatic test_servo_reseed();
+    logic [31:0] v;
+    longint level;
+    longint marked_delay;
+    int marked_outliers;
+    int marked_samples;
+    servo_step_t step;
+    servo_manual = 1;
+    build_servo_script();
+    foreach (servo_script[i]) begin
+      step = servo_script[i];
+      case (step.op)
+        SO_SAY: say(step.text);
+        SO_RESET_VALUES, SO_CORE_RESET: begin
+          if (step.op == SO_CORE_RESET) begin
+            servo_on = 0;
+            hold_reset("core", RESET_NS);
+            wait_lane_frames(0, 2, 3000.0);
+            check_servo_counts("after the core reset");
+          end
+          rd(R_SERVO_GAINS, v);
+          check(v == 32'h0303_0804, $sformatf("SERVO_GAINS %08h after reset", v));
+          rd(R_SERVO_RESEEDS, v);
+          check(v == 0, $sformatf("SERVO_RESEEDS %08h after reset", v));
+        end
+        SO_GAINS: begin
+          wr(R_SERVO_GAINS, 32'(step.value));
+          model.servo.kp_shift = int'(step.value[4:0]);
+          model.servo.ki_shift = int'(step.value[12:8]);
+          model.servo.est_shift = int'(step.value[20:16]);
+          model.servo.reseed_shift = int'(step.value[26:24]);
+        end
+        SO_WINDOW: begin
+          wr(R_SERVO_WINDOW, 32'(step.value));
+          model.servo.window = step.value;
+        end
+        SO_START: begin
+          write_control(control_bits | 32'h100);
+          mean_open = 0;
+          servo_sample(level + step.value);
+        end
+        SO_STOP: write_control(control_bits & ~32'h100);
+        SO_LEVEL_AT: level = step.value;
+        SO_LEVEL_FROM: level = model.servo.estimate + step.value;
+        SO_SAMPLE: servo_sample(level + step.value, 0, !step.quiet);
+        SO_RUN: servo_run(level + step.value, step.count, step.quiet);
+        SO_AIM: servo_sample(model.servo.estimate + step.value - dm_offset);
+        SO_COUNTS: check_servo_counts(step.text);
+        SO_TRIM: check_trim(step.text);
+        SO_LOCKED: begin
+          rd(R_STATUS, v);
+          check(v[ST_SERVO_LOCKED] == model.servo.have_ref, $sformatf("SERVO_LOCKED %0d %s", v[ST_SERVO_LOCKED], step.text));
+        end
+        SO_RESEEDS: check_count({"re-seeds ", step.text}, model.servo.reseeds, step.value);
+        SO_MARK: begin
+          marked_delay = model.servo.last_delay;
+          marked_outliers = model.servo.outliers;
+          marked_samples = model.servo.samples;
+        end
+        SO_STEP_RESULT: begin
+          logic [31:0] outliers;
+          logic [31:0] samples;
+          rd(R_SERVO_OUTLIERS, outliers);
+          rd(R_SERVO_SAMPLES, samples);
+          rd(R_STATUS, v);
+          say($sformatf("after the step: %0d samples rejected, %0d accepted, SERVO_LOCKED %0d",
+                        int'(outliers) - marked_outliers, int'(samples) - marked_samples, v[ST_SERVO_LOCKED]));
+        end
+        SO_DELTA: begin
+          check_count({"samples rejected ", step.text}, model.servo.outliers - marked_outliers, step.value);
+          check_count({"samples accepted ", step.text}, model.servo.samples - marked_samples, step.count);
+        end
+        SO_DELAY_KEPT: begin
+          rd(R_SERVO_DELAY, v);
+          check(v == 32'(marked_delay), $sformatf("SERVO_DELAY %0d after the re-seed, last accepted %0d", $signed(v), marked_delay));
+        end
+        SO_WRAPPED: begin
+          rd(R_SERVO_DELAY, v);
+          say($sformatf("SERVO_DELAY %0d after the wrap", $signed(v)));
+          check($signed(v) < 0, $sformatf("SERVO_DELAY %0d past the wrap is not negative", $signed(v)));
+        end
+        SO_EDGE: servo_edge(step.value, step.count);
+        SO_SWEEP: servo_sweep(step.count);
+        default: fail($sformatf("no servo step %0d", step.op));
+      endcase
+    end
+    servo_manual = 0;
+  endtask
+
   // frame sync
   task automatic pulse_sync(output longint cycle);
     @(negedge core_clk);
@@ -2537,6 +2963,7 @@
       "errors":         test_errors();
       "regs":           test_regs();
       "servo":          test_servo();
+      "servo_reseed":   test_servo_reseed();
       "frame_sync":     test_frame_sync();
       "dr_timing":      test_dr_timing();
       "dr_pool":        test_dr_pool();
