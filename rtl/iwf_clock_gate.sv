// Integrated clock gate

module iwf_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);
endmodule
