// eCPRI ingress parser

module iwf_eth_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic [2:0]  rx_empty,
  input  logic        rx_err,

  input  logic [31:0] time_gray,

  output logic        fifo_wr_en,
  output logic [65:0] fifo_wr_data,
  input  logic        fifo_wr_ready,
  input  logic [4:0]  fifo_wr_count
);
endmodule
