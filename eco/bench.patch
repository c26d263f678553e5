--- a/tb/meldorf_iwf_tb.sv
+++ b/tb/meldorf_iwf_tb.sv
@@ -2255,6 +2255,42 @@
     write_control(32'h0);
   endtask
 
+  // A lasting step in the delay, larger than the window. The servo must take
+  // the new delay as its reference after a run of 2^RESEED_SHIFT rejected
+  // samples (8 at the reset value) and follow it from then on.
+  task automatic test_servo_step();
+    logic [31:0] v;
+    longint samples;
+    longint outliers;
+    int noise [8] = '{-60, 40, -20, 70, -50, 10, 30, -13};
+
+    say("servo on at the reset gains and window");
+    write_control(32'h100);
+    for (int k = 0; k < 5; k++) begin
+      send_dm(k % 2, 10 * k);
+      #(150.0);
+    end
+    rd(R_SERVO_SAMPLES, v);
+    check_count("SERVO_SAMPLES before the step", v, 5);
+
+    say("lasting step of 5,000 ns with 70 ns of noise, 24 samples");
+    for (int k = 0; k < 24; k++) begin
+      send_dm(k % 2, 5000 + noise[k % 8]);
+      #(150.0);
+    end
+    rd(R_SERVO_SAMPLES, v);
+    samples = longint'(v) - 5;
+    rd(R_SERVO_OUTLIERS, v);
+    outliers = v;
+    rd(R_STATUS, v);
+    say($sformatf("after the step: %0d samples rejected, %0d accepted, SERVO_LOCKED %0d",
+                  outliers, samples, v[ST_SERVO_LOCKED]));
+    check(v[ST_SERVO_LOCKED] == 1, "SERVO_LOCKED fell during the step");
+    check_count("samples rejected after the step", outliers, 8);
+    check_count("samples accepted after the step", samples, 16);
+    write_control(32'h0);
+  endtask
+
   // frame sync
   task automatic pulse_sync(output longint cycle);
     @(negedge core_clk);
@@ -2537,6 +2573,7 @@
       "errors":         test_errors();
       "regs":           test_regs();
       "servo":          test_servo();
+      "servo_step":     test_servo_step();
       "frame_sync":     test_frame_sync();
       "dr_timing":      test_dr_timing();
       "dr_pool":        test_dr_pool();
