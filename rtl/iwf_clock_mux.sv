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
endmodule
