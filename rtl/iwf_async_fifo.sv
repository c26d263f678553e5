// Dual-clock FIFO with Gray pointers

module iwf_async_fifo #(
  parameter int WIDTH      = 66,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_flush,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_ready,
  output logic [DEPTH_LOG2:0] wr_count,

  input  logic                rd_clk,
  input  logic                rd_rst_n,
  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_valid,
  output logic [DEPTH_LOG2:0] rd_count,

  input  logic                scan_mode
);
endmodule
