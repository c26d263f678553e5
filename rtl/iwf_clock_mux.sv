// Glitch-free lane clock mux with scan test path

module iwf_clock_mux (
  input  logic clk_opt10,
  input  logic clk_opt7,
  input  logic rst_n,
  input  logic sel_opt7,
  input  logic scan_mode,
  input  logic scan_en,
  output logic clk_out,
  output logic on_opt10,
  output logic on_opt7
);

  // source resets
  logic rst10_n;
  logic rst7_n;

  iwf_reset_sync u_rst10 (
    .clk       (clk_opt10),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst10_n)
  );

  iwf_reset_sync u_rst7 (
    .clk       (clk_opt7),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst7_n)
  );

  // enable stages
  logic want10;
  logic want7;
  logic want10_sync;
  logic want7_sync;

  assign want10 = !sel_opt7 && !on_opt7;
  assign want7  = sel_opt7 && !on_opt10;

  // The synchronizer is the first flop of each two-flop enable stage.
  iwf_sync #(.STAGES(1)) u_sync10 (
    .clk       (clk_opt10),
    .rst_n     (rst10_n),
    .scan_mode (scan_mode),
    .d         (want10),
    .q         (want10_sync)
  );

  iwf_sync #(.STAGES(1)) u_sync7 (
    .clk       (clk_opt7),
    .rst_n     (rst7_n),
    .scan_mode (scan_mode),
    .d         (want7),
    .q         (want7_sync)
  );

  always_ff @(posedge clk_opt10) begin
    if (!rst10_n) begin
      on_opt10 <= 1'b0;
    end else begin
      on_opt10 <= want10_sync;
    end
  end

  always_ff @(posedge clk_opt7) begin
    if (!rst7_n) begin
      on_opt7 <= 1'b0;
    end else begin
      on_opt7 <= want7_sync;
    end
  end

  // gated sources
  logic gclk10;
  logic gclk7;
  logic clk_free;

  iwf_clock_gate u_gate10 (
    .clk     (clk_opt10),
    .en      (on_opt10),
    .scan_en (scan_en),
    .gclk    (gclk10)
  );

  iwf_clock_gate u_gate7 (
    .clk     (clk_opt7),
    .en      (on_opt7),
    .scan_en (scan_en),
    .gclk    (gclk7)
  );

  OR2x2_ASAP7_75t_L u_or (
    .A (gclk10),
    .B (gclk7),
    .Y (clk_free)
  );

  // static test path
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_test_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_test_mux (
    .A1 (clk_opt10),
    .A2 (scan_mode),
    .B1 (clk_free),
    .B2 (scan_mode_n),
    .Y  (clk_out)
  );

endmodule
