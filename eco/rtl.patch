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
@@ -256,6 +258,40 @@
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
+  logic               reseed;
+  logic signed [31:0] reseed_value;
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
+  assign reseed_value = estimate + run_mean[31:0];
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
@@ -268,9 +304,13 @@
   always_ff @(posedge clk) begin
     if (accept) begin
       estimate   <= first_update ? sample : estimate + est_step;
+    end else if (reseed) begin
+      estimate   <= reseed_value;
     end
     if (accept && first_update) begin
       reference  <= sample;
+    end else if (reseed) begin
+      reference  <= reseed_value;
     end
   end
 
@@ -279,9 +319,11 @@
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
@@ -295,7 +337,7 @@
       integral <= '0;
       pi_valid <= 1'b0;
     end else begin
-      pi_valid <= accept;
+      pi_valid <= accept || reseed;
       if (accept) begin
         locked <= 1'b1;
       end
@@ -313,11 +355,12 @@
   logic               pi_high;
   logic               pi_low;
 
+  // drop the proportional term at a re-seed
   always_ff @(posedge clk) begin
     if (!rst_n || !servo_enable) begin
       pi_sum <= '0;
     end else if (pi_valid) begin
-      pi_sum <= 33'(p_term) + 33'(integral);
+      pi_sum <= 33'(ev_reseed ? 32'sd0 : p_term) + 33'(integral);
     end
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
@@ -101,6 +103,10 @@
   localparam int W_PLL_GAINS      = 14;
   localparam int W_PLL_WORD       = 15;
 
+  // lane page
+  localparam int W_LANE_FILL     = 0;
+  localparam int W_SERVO_RESEEDS = 1;
+
   // port page, port P at word 8 x P
   localparam int RX_FRAMES   = 0;
   localparam int RX_BAD      = 1;
@@ -126,11 +132,13 @@
   // words present and words read-only, one bit per word of a page
   localparam logic [15:0] GLOBAL_READ_ONLY = 16'h84B5;
   localparam logic [15:0] PORT_WORDS       = 16'h1F1F;
+  localparam logic [15:0] LANE_WORDS       = 16'h0003;
+  localparam logic [15:0] LANE_READ_ONLY   = 16'h0001;
   localparam logic [15:0] CTX_WORDS        = 16'h0F3F;
   localparam logic [15:0] CTX_READ_ONLY    = 16'h0020;
 
   localparam logic [15:0] ID_CODE    = 16'h4957;
-  localparam logic [7:0]  ID_VERSION = 8'd1;
+  localparam logic [7:0]  ID_VERSION = 8'd2;
 
   // decode
   logic [5:0]   page;
@@ -147,13 +155,14 @@
 
   assign hit_global = page == PAGE_GLOBAL;
   assign hit_port   = page == PAGE_PORT && PORT_WORDS[word];
-  assign hit_lane   = page == PAGE_LANE && word == 4'd0;
+  assign hit_lane   = page == PAGE_LANE && LANE_WORDS[word];
 
   for (genvar c = 0; c < N; c++) begin : g_hit
     assign hit_ctx[c] = page == 6'(PAGE_CTX + c) && CTX_WORDS[word];
   end
 
-  assign read_only = (hit_global && GLOBAL_READ_ONLY[word]) || hit_lane || (hit_ctx != '0 && CTX_READ_ONLY[word]);
+  assign read_only = (hit_global && GLOBAL_READ_ONLY[word]) || (hit_lane && LANE_READ_ONLY[word]) ||
+                     (hit_ctx != '0 && CTX_READ_ONLY[word]);
   assign access_ok = reg_addr[1:0] == 2'b00 && (hit_global || hit_port || hit_lane || hit_ctx != '0) && !(reg_we && read_only);
 
   // Register the selects one-hot and cleared on an error. Each context word
@@ -193,10 +202,12 @@
 
   // write strobes in the access cycle
   logic [15:0]        global_write;
+  logic               reseed_clear;
   logic [1:0][4:0]    port_write;
   logic [N-1:0][15:0] ctx_write;
 
   assign global_write  = {16{access_write && sel_global}} & word_sel;
+  assign reseed_clear  = access_write && sel_lane && word_sel[W_SERVO_RESEEDS];
   assign port_write[0] = {5{access_write && sel_port}} & word_sel[4:0];
   assign port_write[1] = {5{access_write && sel_port}} & word_sel[12:8];
 
@@ -264,13 +275,15 @@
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
@@ -325,6 +338,21 @@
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
@@ -445,7 +473,7 @@
   // read words
   logic [15:0][31:0]  global_word;
   logic [15:0][31:0]  port_word;
-  logic [31:0]        lane_word;
+  logic [1:0][31:0]   lane_word;
   logic [N-1:0][31:0] ctx_read;
 
   always_comb begin
@@ -459,7 +487,7 @@
     global_word[W_INC_NOMINAL]    = inc_nominal;
     global_word[W_TRIM]           = 32'(trim);
     global_word[W_SERVO_WINDOW]   = servo_window;
-    global_word[W_SERVO_GAINS]    = {11'd0, servo_est_shift, 3'd0, servo_ki_shift, 3'd0, servo_kp_shift};
+    global_word[W_SERVO_GAINS]    = {5'd0, servo_reseed_shift, 3'd0, servo_est_shift, 3'd0, servo_ki_shift, 3'd0, servo_kp_shift};
     global_word[W_SERVO_DELAY]    = servo_delay;
     global_word[W_SERVO_SAMPLES]  = servo_count[0];
     global_word[W_SERVO_OUTLIERS] = servo_count[1];
@@ -473,7 +501,8 @@
   assign port_word[12:8]  = port_count[1];
   assign port_word[15:13] = '0;
 
-  assign lane_word = {19'd0, lane1_fill, 3'd0, lane0_fill};
+  assign lane_word[W_LANE_FILL]     = {19'd0, lane1_fill, 3'd0, lane0_fill};
+  assign lane_word[W_SERVO_RESEEDS] = reseed_count;
 
   for (genvar c = 0; c < N; c++) begin : g_ctx_read
     logic [15:0][31:0] words;
@@ -509,7 +538,10 @@
   logic [31:0]             answer;
 
   always_comb begin
-    page_read = {32{sel_lane}} & lane_word;
+    page_read = '0;
+    for (int w = 0; w < 2; w++) begin
+      page_read = page_read | ({32{sel_lane && word_sel[w]}} & lane_word[w]);
+    end
     for (int w = 0; w < 16; w++) begin
       page_read = page_read | ({32{sel_global && word_sel[w]}} & global_word[w]);
       page_read = page_read | ({32{sel_port && word_sel[w]}} & port_word[w]);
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
