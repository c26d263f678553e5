// CPRI lane output stage

module iwf_lane_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  input  logic [72:0] fifo_data,
  input  logic [4:0]  fifo_count,
  output logic        fifo_pop,

  output logic [63:0] tx_data,
  output logic [7:0]  tx_ctrl,
  output logic        tx_bf_start,

  output logic        running,
  output logic        underrun
);
endmodule
