// Multi-stage synchronizer

module iwf_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
endmodule
