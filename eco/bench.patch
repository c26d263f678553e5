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
@@ -2255,6 +2256,350 @@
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
+  task automatic servo_gains(int kp, int ki, int est, int reseed);
+    wr(R_SERVO_GAINS, {5'd0, 3'(reseed), 3'd0, 5'(est), 3'd0, 5'(ki), 3'd0, 5'(kp)});
+    model.servo.kp_shift = kp;
+    model.servo.ki_shift = ki;
+    model.servo.est_shift = est;
+    model.servo.reseed_shift = reseed;
+  endtask
+
+  task automatic servo_window(longint window);
+    wr(R_SERVO_WINDOW, 32'(window));
+    model.servo.window = window;
+  endtask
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
+  // first sample after an enable
+  task automatic servo_start(longint target);
+    write_control(control_bits | 32'h100);
+    mean_open = 0;
+    servo_sample(target);
+  endtask
+
+  task automatic servo_stop();
+    write_control(control_bits & ~32'h100);
+  endtask
+
+  task automatic servo_status(string when);
+    logic [31:0] v;
+    rd(R_STATUS, v);
+    check(v[ST_SERVO_LOCKED] == model.servo.have_ref, $sformatf("SERVO_LOCKED %0d %s", v[ST_SERVO_LOCKED], when));
+  endtask
+
+  // a run of rejected samples with noise about a level
+  task automatic servo_run(longint level, int count, bit counts = 1);
+    int noise [16] = '{-60, 40, -20, 70, -50, 10, 30, -13, 55, -35, 25, -65, 5, 45, -5, -40};
+    for (int k = 0; k < count; k++) servo_sample(level + noise[k % 16], 0, counts);
+  endtask
+
+  task automatic test_servo_reseed();
+    logic [31:0] v;
+    longint last_accepted;
+    longint delay;
+    longint level;
+    longint steps;
+    int rejected;
+    int accepted;
+    servo_manual = 1;
+
+    say("reset values of SERVO_GAINS and SERVO_RESEEDS");
+    rd(R_SERVO_GAINS, v);
+    check(v == 32'h0303_0804, $sformatf("SERVO_GAINS %08h after reset", v));
+    rd(R_SERVO_RESEEDS, v);
+    check(v == 0, $sformatf("SERVO_RESEEDS %08h after reset", v));
+
+    say("lasting step of 5,000 ns with noise at RESEED_SHIFT 3");
+    servo_gains(0, 2, 3, 3);
+    servo_start(0);
+    for (int k = 1; k <= 4; k++) servo_sample(100 + 7 * k);
+    last_accepted = model.servo.last_delay;
+    rejected = model.servo.outliers;
+    accepted = model.servo.samples;
+    servo_run(5000, 7);
+    servo_status("in the run");
+    servo_run(5000, 1);
+    rd(R_SERVO_DELAY, v);
+    check(v == 32'(last_accepted), $sformatf("SERVO_DELAY %0d after the re-seed, last accepted %0d", $signed(v), last_accepted));
+    servo_status("after the re-seed");
+    for (int k = 0; k < 16; k++) servo_sample(5000 + 20 - 3 * k);
+    rd(R_SERVO_OUTLIERS, v);
+    rejected = int'(v) - rejected;
+    rd(R_SERVO_SAMPLES, v);
+    accepted = int'(v) - accepted;
+    rd(R_STATUS, v);
+    say($sformatf("after the step: %0d samples rejected, %0d accepted, SERVO_LOCKED %0d",
+                  rejected, accepted, v[ST_SERVO_LOCKED]));
+
+    say("RESEED_SHIFT lowered from 3 to 1 after two rejected samples, then two more re-seed");
+    servo_sample(-3000 + 37);
+    servo_sample(-3000 - 20);
+    servo_gains(0, 2, 3, 1);
+    servo_sample(-3000 + 37);
+    servo_sample(-3000 - 20);
+    check_count("re-seeds after RESEED_SHIFT 1", model.servo.reseeds, 2);
+    for (int k = 0; k < 4; k++) servo_sample(-3000 + 5 * k);
+
+    for (int shift = 4; shift <= 7; shift++) begin
+      say($sformatf("RESEED_SHIFT %0d: 16 rejected samples re-seed", shift));
+      servo_gains(0, 2, 3, shift);
+      level = model.servo.estimate + ((shift % 2) ? -4000 : 4000);
+      servo_run(level, 15, 0);
+      check_servo_counts($sformatf("after 15 rejected samples at RESEED_SHIFT %0d", shift));
+      servo_run(level, 1);
+      servo_sample(level + 12);
+    end
+
+    say("spikes of seven rejected samples between accepted ones: no re-seed");
+    servo_gains(0, 2, 3, 3);
+    level = model.servo.estimate;
+    for (int k = 0; k < 3; k++) begin
+      servo_run(level + ((k == 1) ? -3000 : 3000), 7, 0);
+      servo_sample(level + 9 * k);
+    end
+    check_servo_counts("after the spikes");
+    check_trim("after the spikes");
+
+    say("steps exactly at the window of 300 ns are accepted");
+    servo_gains(0, 2, 0, 4);
+    servo_window(300);
+    steps = 0;
+    for (int k = 0; k < 12 && steps < 2; k++) begin
+      delay = model.servo.estimate;
+      accepted = model.servo.samples;
+      servo_sample(model.servo.estimate + 300 - dm_offset, 1);
+      if (model.servo.samples != accepted && model.servo.last_delay - delay == 300) steps++;
+    end
+    say($sformatf("%0d samples landed exactly on the window", steps));
+    check(steps == 2, "fewer than two samples landed exactly on the window and were accepted");
+    servo_sample(model.servo.estimate + 40 - dm_offset);
+    servo_window(1000);
+
+    say("RESEED_SHIFT raised from 3 to 4 after five rejected samples: the run goes on to 16");
+    servo_gains(0, 2, 3, 3);
+    level = model.servo.estimate + 3000;
+    servo_run(level, 5);
+    servo_gains(0, 3, 3, 4);
+    servo_run(level, 11);
+    check_count("re-seeds after the lengthened run", model.servo.reseeds, 7);
+    servo_sample(level + 15);
+
+    say("RESEED_SHIFT lowered from 4 to 2 after ten rejected samples: a new run of four");
+    servo_gains(0, 2, 3, 4);
+    level = model.servo.estimate;
+    servo_run(level + 3000, 10);
+    servo_gains(0, 3, 3, 2);
+    servo_run(level + 6000, 4);
+    check_count("re-seeds after the shortened run", model.servo.reseeds, 8);
+    servo_sample(level + 6000 - 11);
+
+    say("RESEED_SHIFT 0 for one rejected sample clears the run");
+    servo_gains(0, 2, 3, 3);
+    level = model.servo.estimate - 3000;
+    servo_run(level, 5);
+    servo_gains(0, 3, 3, 0);
+    servo_run(level, 1);
+    servo_gains(0, 3, 3, 3);
+    servo_run(level, 7);
+    check_count("re-seeds with seven rejected samples after the clear", model.servo.reseeds, 8);
+    servo_run(level, 1);
+    servo_sample(level + 8);
+
+    say("other gains written during a run keep it");
+    level = model.servo.estimate + 3000;
+    servo_run(level, 4);
+    servo_gains(0, 2, 3, 3);
+    servo_run(level, 4);
+    check_count("re-seeds after a gains write in the run", model.servo.reseeds, 10);
+    servo_sample(level - 17);
+
+    say("SERVO_ENABLE cleared during a run");
+    level = model.servo.estimate;
+    servo_run(level + 3000, 5);
+    servo_stop();
+    check_trim("with the servo off");
+    servo_status("with the servo off");
+    servo_start(level + 3000);
+    servo_status("after the enable");
+    servo_run(level, 7);
+    servo_run(level, 1);
+    servo_sample(level + 6);
+
+    say("a run across the 2^32 wrap of the delay");
+    servo_stop();
+    servo_gains(0, 2, 3, 2);
+    servo_start(64'sd2147483647 - 1500);
+    servo_sample(64'sd2147483647 - 1480);
+    servo_run(64'sd2147483647 + 1500, 4);
+    servo_sample(64'sd2147483647 + 1530);
+    rd(R_SERVO_DELAY, v);
+    say($sformatf("SERVO_DELAY %0d after the wrap", $signed(v)));
+    check($signed(v) < 0, $sformatf("SERVO_DELAY %0d past the wrap is not negative", $signed(v)));
+    servo_stop();
+    servo_start(0);
+
+    say("SERVO_RESEEDS cleared as a re-seed is counted, swept over the sample");
+    servo_gains(0, 2, 3, 1);
+    steps = 0;
+    accepted = 0;
+    for (int k = 0; k < 30; k++) begin
+      logic [31:0] seen;
+      logic [31:0] remaining;
+      bit err, lost;
+      int count;
+      level = model.servo.estimate + ((k % 2) ? -3000 : 3000);
+      servo_run(level, 2, 0);
+      servo_sample(level + 3000, 0, 0);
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
+      if (remaining == 1) steps++;
+      else accepted++;
+      model.servo.reseeds = remaining;
+    end
+    say($sformatf("clear before or with the re-seed %0d times, after it %0d times", steps, accepted));
+    check(steps != 0 && accepted != 0, "the sweep did not cross the re-seed");
+    servo_sample(model.servo.estimate + 12 - dm_offset);
+    check_servo_counts("after the sweep");
+
+    say("RESEED_SHIFT 0 on the step of the first case: release 1.1's counts");
+    servo_stop();
+    servo_gains(0, 2, 3, 0);
+    rejected = model.servo.outliers;
+    accepted = model.servo.samples;
+    servo_start(0);
+    for (int k = 1; k <= 4; k++) servo_sample(100 + 7 * k);
+    servo_run(5000, 8);
+    for (int k = 0; k < 16; k++) servo_sample(5000 + 20 - 3 * k, 0, k == 15);
+    check_count("samples rejected after the step at RESEED_SHIFT 0", model.servo.outliers - rejected, 24);
+    check_count("samples accepted after the step at RESEED_SHIFT 0", model.servo.samples - accepted, 5);
+    servo_status("after the step at RESEED_SHIFT 0");
+
+    say("core reset during a run");
+    servo_gains(0, 2, 3, 3);
+    servo_run(3000, 5);
+    servo_on = 0;
+    hold_reset("core", RESET_NS);
+    wait_lane_frames(0, 2, 3000.0);
+    rd(R_SERVO_GAINS, v);
+    check(v == 32'h0303_0804, $sformatf("SERVO_GAINS %08h after the core reset", v));
+    check_servo_counts("after the core reset");
+    servo_gains(0, 2, 3, 3);
+    servo_start(0);
+    servo_run(3000, 7);
+    servo_run(3000, 1);
+    servo_sample(3000 + 14);
+    servo_status("at the end");
+    servo_stop();
+    servo_manual = 0;
+  endtask
+
   // frame sync
   task automatic pulse_sync(output longint cycle);
     @(negedge core_clk);
@@ -2537,6 +2882,7 @@
       "errors":         test_errors();
       "regs":           test_regs();
       "servo":          test_servo();
+      "servo_reseed":   test_servo_reseed();
       "frame_sync":     test_frame_sync();
       "dr_timing":      test_dr_timing();
       "dr_pool":        test_dr_pool();
