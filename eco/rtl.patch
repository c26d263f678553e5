--- a/rtl/iwf_servo.sv
+++ b/rtl/iwf_servo.sv
@@ -13,6 +13,7 @@
   input  logic [4:0]         kp_shift,
   input  logic [4:0]         ki_shift,
   input  logic [4:0]         est_shift,
+  input  logic [2:0]         reseed_shift,
 
   input  logic               pll_enable,
   input  logic [31:0]        pll_nominal,
@@ -31,7 +32,8 @@
   output logic [31:0]        last_delay,
   output logic               locked,
   output logic               ev_sample,
-  output logic               ev_outlier
+  output logic               ev_outlier,
+  output logic               ev_reseed
 );
 
   import iwf_pkg::*;
@@ -235,14 +237,18 @@
   logic               outlier;
   logic               first_update;
   logic               update_valid;
+  logic               reseed;
 
   assign diff_wide   = 33'(est_diff);
   assign window_wide = signed'({1'b0, window});
 
   // Test d < -w as ~d >= w, which needs no negation ahead of the compare.
+  // The error holds between samples, so the proportional term is loaded
+  // again in the update stage, and a re-seeding sample clears it there for
+  // the PI sum of the next cycle.
   always_ff @(posedge clk) begin
     est_step     <= est_diff >>> est_shift;
-    p_term       <= error >>> kp_shift;
+    p_term       <= reseed ? 32'sd0 : error >>> kp_shift;
     i_step       <= error >>> ki_shift;
     outlier      <= !first_sample && (diff_wide > window_wide || ~diff_wide >= window_wide);
     first_update <= first_sample;
@@ -256,6 +262,57 @@
     end
   end
 
+  // run of rejected samples
+  logic [3:0]         run_count;
+  logic signed [35:0] run_sum;
+  logic signed [35:0] run_total;
+  logic signed [35:0] run_mean;
+  logic [2:0]         run_shift;
+  logic [4:0]         run_length;
+  logic               run_over;
+  logic               reject;
+  logic               reseed_apply;
+  logic signed [31:0] reseed_mean;
+
+  assign reject     = update_valid && outlier;
+  assign run_shift  = reseed_shift > 3'd4 ? 3'd4 : reseed_shift;
+  assign run_length = 5'd1 << run_shift;
+
+  // A shift lowered below the count in mid-run starts a new run, because the
+  // sum no longer divides by a power of two.
+  assign run_over     = {1'b0, run_count} >= run_length;
+  assign run_total    = (run_over ? 36'sd0 : run_sum) + 36'(est_diff);
+  assign run_mean     = run_total >>> run_shift;
+  assign reseed       = reject && run_shift != '0 && !run_over && {1'b0, run_count} + 5'd1 == run_length;
+
+  // Move the estimate and the reference one cycle after the re-seeding
+  // sample, since the sum, the shift and the add to the estimate do not fit
+  // in one cycle. Samples are at least five cycles apart, so no sample meets
+  // the pending move.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reseed_apply <= 1'b0;
+    end else begin
+      reseed_apply <= reseed;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reseed) begin
+      reseed_mean <= run_mean[31:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !servo_enable || accept || reseed || (reject && run_shift == '0)) begin
+      run_count <= '0;
+      run_sum   <= '0;
+    end else if (reject) begin
+      run_count <= run_over ? 4'd1 : run_count + 4'd1;
+      run_sum   <= run_total;
+    end
+  end
+
   // estimate, reference and integral
   logic signed [32:0] integral_sum;
   logic signed [31:0] integral;
@@ -268,20 +325,30 @@
   always_ff @(posedge clk) begin
     if (accept) begin
       estimate   <= first_update ? sample : estimate + est_step;
+    end else if (reseed_apply) begin
+      estimate   <= estimate + reseed_mean;
     end
     if (accept && first_update) begin
       reference  <= sample;
+    end else if (reseed_apply) begin
+      reference  <= estimate + reseed_mean;
     end
   end
 
+  // check
+  sample_after_reseed: assert property (@(posedge clk) disable iff (!rst_n) !(reseed_apply && update_valid))
+    else $error("delay sample in the cycle of a re-seed's move");
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_delay <= '0;
       ev_sample  <= 1'b0;
       ev_outlier <= 1'b0;
+      ev_reseed  <= 1'b0;
     end else begin
       ev_sample  <= accept;
-      ev_outlier <= update_valid && outlier;
+      ev_outlier <= reject;
+      ev_reseed  <= reseed;
       if (accept) begin
         last_delay <= sample;
       end
@@ -295,7 +362,7 @@
       integral <= '0;
       pi_valid <= 1'b0;
     end else begin
-      pi_valid <= accept;
+      pi_valid <= accept || reseed;
       if (accept) begin
         locked <= 1'b1;
       end
--- a/rtl/iwf_regs.sv
+++ b/rtl/iwf_regs.sv
@@ -34,6 +34,7 @@
   output logic [4:0]                     servo_kp_shift,
   output logic [4:0]                     servo_ki_shift,
   output logic [4:0]                     servo_est_shift,
+  output logic [2:0]                     servo_reseed_shift,
   output logic                           pll_enable,
   output logic [31:0]                    pll_nominal,
   output logic [4:0]                     pll_kp_shift,
@@ -66,6 +67,7 @@
   input  logic [1:0][7:0]                ev_rx_overflow,
   input  logic                           ev_servo_sample,
   input  logic                           ev_servo_outlier,
+  input  logic                           ev_servo_reseed,
   input  logic [NUM_CONTEXTS-1:0]        ev_msg,
   input  logic [NUM_CONTEXTS-1:0]        ev_seqerr,
   input  logic [NUM_CONTEXTS-1:0]        ev_overrun_wr,
@@ -101,6 +103,9 @@
   localparam int W_PLL_GAINS      = 14;
   localparam int W_PLL_WORD       = 15;
 
+  // lane page
+  localparam logic [3:0] W_SERVO_RESEEDS = 4'd1;
+
   // port page, port P at word 8 x P
   localparam int RX_FRAMES   = 0;
   localparam int RX_BAD      = 1;
@@ -130,7 +135,7 @@
   localparam logic [15:0] CTX_READ_ONLY    = 16'h0020;
 
   localparam logic [15:0] ID_CODE    = 16'h4957;
-  localparam logic [7:0]  ID_VERSION = 8'd1;
+  localparam logic [7:0]  ID_VERSION = 8'd2;
 
   // decode
   logic [5:0]   page;
@@ -138,6 +143,7 @@
   logic         hit_global;
   logic         hit_port;
   logic         hit_lane;
+  logic         hit_reseeds;
   logic [N-1:0] hit_ctx;
   logic         read_only;
   logic         access_ok;
@@ -148,13 +154,15 @@
   assign hit_global = page == PAGE_GLOBAL;
   assign hit_port   = page == PAGE_PORT && PORT_WORDS[word];
   assign hit_lane   = page == PAGE_LANE && word == 4'd0;
+  assign hit_reseeds = page == PAGE_LANE && word == W_SERVO_RESEEDS;
 
   for (genvar c = 0; c < N; c++) begin : g_hit
     assign hit_ctx[c] = page == 6'(PAGE_CTX + c) && CTX_WORDS[word];
   end
 
   assign read_only = (hit_global && GLOBAL_READ_ONLY[word]) || hit_lane || (hit_ctx != '0 && CTX_READ_ONLY[word]);
-  assign access_ok = reg_addr[1:0] == 2'b00 && (hit_global || hit_port || hit_lane || hit_ctx != '0) && !(reg_we && read_only);
+  assign access_ok = reg_addr[1:0] == 2'b00 && (hit_global || hit_port || hit_lane || hit_reseeds || hit_ctx != '0) &&
+                     !(reg_we && read_only);
 
   // Register the selects one-hot and cleared on an error. Each context word
   // gets its own select, so that no select drives more than one word in the
@@ -166,6 +174,7 @@
   logic               sel_global;
   logic               sel_port;
   logic               sel_lane;
+  logic               sel_reseeds;
   logic [N-1:0][15:0] sel_ctx;
 
   always_ff @(posedge clk) begin
@@ -185,6 +194,7 @@
       sel_global <= hit_global && access_ok;
       sel_port   <= hit_port && access_ok;
       sel_lane   <= hit_lane && access_ok;
+      sel_reseeds <= hit_reseeds && access_ok;
       for (int c = 0; c < N; c++) begin
         sel_ctx[c] <= {16{hit_ctx[c] && access_ok}} & CTX_WORDS & (16'(1) << word);
       end
@@ -193,10 +203,12 @@
 
   // write strobes in the access cycle
   logic [15:0]        global_write;
+  logic               reseed_clear;
   logic [1:0][4:0]    port_write;
   logic [N-1:0][15:0] ctx_write;
 
   assign global_write  = {16{access_write && sel_global}} & word_sel;
+  assign reseed_clear  = access_write && sel_reseeds;
   assign port_write[0] = {5{access_write && sel_port}} & word_sel[4:0];
   assign port_write[1] = {5{access_write && sel_port}} & word_sel[12:8];
 
@@ -264,13 +276,15 @@
   always_ff @(posedge clk) begin
     if (!rst_n || global_write[W_SERVO_GAINS]) begin
       if (!rst_n) begin
-        servo_kp_shift  <= 5'd4;
-        servo_ki_shift  <= 5'd8;
-        servo_est_shift <= 5'd3;
+        servo_kp_shift     <= 5'd4;
+        servo_ki_shift     <= 5'd8;
+        servo_est_shift    <= 5'd3;
+        servo_reseed_shift <= 3'd3;
       end else begin
-        servo_kp_shift  <= reg_wdata[4:0];
-        servo_ki_shift  <= reg_wdata[12:8];
-        servo_est_shift <= reg_wdata[20:16];
+        servo_kp_shift     <= reg_wdata[4:0];
+        servo_ki_shift     <= reg_wdata[12:8];
+        servo_est_shift    <= reg_wdata[20:16];
+        servo_reseed_shift <= reg_wdata[26:24];
       end
     end
   end
@@ -325,6 +339,21 @@
     end
   end
 
+  // re-seed counter on the lane page
+  logic [31:0] reseed_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || reseed_clear || ev_servo_reseed) begin
+      if (!rst_n) begin
+        reseed_count <= '0;
+      end else if (reseed_clear) begin
+        reseed_count <= 32'(ev_servo_reseed);
+      end else begin
+        reseed_count <= reseed_count + 32'd1;
+      end
+    end
+  end
+
   // port counters
   for (genvar p = 0; p < 2; p++) begin : g_port_count
     logic [4:0][7:0] amount;
@@ -459,7 +488,7 @@
     global_word[W_INC_NOMINAL]    = inc_nominal;
     global_word[W_TRIM]           = 32'(trim);
     global_word[W_SERVO_WINDOW]   = servo_window;
-    global_word[W_SERVO_GAINS]    = {11'd0, servo_est_shift, 3'd0, servo_ki_shift, 3'd0, servo_kp_shift};
+    global_word[W_SERVO_GAINS]    = {5'd0, servo_reseed_shift, 3'd0, servo_est_shift, 3'd0, servo_ki_shift, 3'd0, servo_kp_shift};
     global_word[W_SERVO_DELAY]    = servo_delay;
     global_word[W_SERVO_SAMPLES]  = servo_count[0];
     global_word[W_SERVO_OUTLIERS] = servo_count[1];
@@ -514,6 +543,7 @@
       page_read = page_read | ({32{sel_global && word_sel[w]}} & global_word[w]);
       page_read = page_read | ({32{sel_port && word_sel[w]}} & port_word[w]);
     end
+    page_read = page_read | ({32{sel_reseeds}} & reseed_count);
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/meldorf_iwf.sv
+++ b/rtl/meldorf_iwf.sv
@@ -166,6 +166,7 @@
   logic [4:0]  servo_kp_shift;
   logic [4:0]  servo_ki_shift;
   logic [4:0]  servo_est_shift;
+  logic [2:0]  servo_reseed_shift;
   logic        pll_enable;
   logic [31:0] pll_nominal;
   logic [4:0]  pll_kp_shift;
@@ -618,6 +619,7 @@
   logic        servo_locked;
   logic        ev_servo_sample;
   logic        ev_servo_outlier;
+  logic        ev_servo_reseed;
 
   iwf_servo u_servo (
     .clk             (core_clk),
@@ -630,6 +632,7 @@
     .kp_shift        (servo_kp_shift),
     .ki_shift        (servo_ki_shift),
     .est_shift       (servo_est_shift),
+    .reseed_shift    (servo_reseed_shift),
     .pll_enable      (pll_enable),
     .pll_nominal     (pll_nominal),
     .pll_kp_shift    (pll_kp_shift),
@@ -645,7 +648,8 @@
     .last_delay      (servo_delay),
     .locked          (servo_locked),
     .ev_sample       (ev_servo_sample),
-    .ev_outlier      (ev_servo_outlier)
+    .ev_outlier      (ev_servo_outlier),
+    .ev_reseed       (ev_servo_reseed)
   );
 
   // registers
@@ -678,6 +682,7 @@
     .servo_kp_shift   (servo_kp_shift),
     .servo_ki_shift   (servo_ki_shift),
     .servo_est_shift  (servo_est_shift),
+    .servo_reseed_shift (servo_reseed_shift),
     .pll_enable       (pll_enable),
     .pll_nominal      (pll_nominal),
     .pll_kp_shift     (pll_kp_shift),
@@ -708,6 +713,7 @@
     .ev_rx_overflow   (ev_rx_overflow),
     .ev_servo_sample  (ev_servo_sample),
     .ev_servo_outlier (ev_servo_outlier),
+    .ev_servo_reseed  (ev_servo_reseed),
     .ev_msg           (ev_msg),
     .ev_seqerr        (ev_seqerr),
     .ev_overrun_wr    (ev_overrun_wr),
