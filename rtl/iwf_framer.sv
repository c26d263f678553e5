// CPRI basic-frame packer for one lane

module iwf_framer #(
  parameter int NUM_CONTEXTS = 16,
  parameter bit LANE         = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           step10,
  input  logic [6:0]                     pos10,
  input  logic                           step7,
  input  logic [4:0]                     pos7,
  input  logic [7:0]                     bf_x,
  input  logic [7:0]                     hfn,
  input  logic [11:0]                    bfn,

  input  logic                           opt7,
  input  logic                           run,

  input  logic [NUM_CONTEXTS-1:0]        ctx_lane,
  input  logic [NUM_CONTEXTS-1:0][7:0]   ctx_cont_pos,
  input  logic [NUM_CONTEXTS-1:0][7:0]   ctx_cont_len,
  input  logic [NUM_CONTEXTS-1:0]        ctx_playing,

  input  logic [NUM_CONTEXTS-1:0][3:0]   buf_samples,
  input  logic [NUM_CONTEXTS-1:0][31:0]  buf_sample0,
  input  logic [NUM_CONTEXTS-1:0][31:0]  buf_sample1,
  output logic [NUM_CONTEXTS-1:0]        take_one,
  output logic [NUM_CONTEXTS-1:0]        take_two,

  output logic                           fifo_wr_en,
  output logic [72:0]                    fifo_wr_data,
  input  logic                           fifo_wr_ready
);
endmodule
