// Ingress record classifier

module iwf_classifier #(
  parameter int NUM_CONTEXTS = 16,
  localparam int CTX_W = $clog2(NUM_CONTEXTS)
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in0_valid,
  input  logic [65:0]                    in0_data,
  output logic                           in0_pop,
  input  logic                           in1_valid,
  input  logic [65:0]                    in1_data,
  output logic                           in1_pop,

  input  logic [NUM_CONTEXTS-1:0]        ctx_enable,
  input  logic [NUM_CONTEXTS-1:0][15:0]  ctx_eaxc,

  output logic                           rec_valid,
  output logic                           rec_port,
  output logic [1:0]                     rec_kind,
  output logic [63:0]                    rec_data,
  output logic [CTX_W-1:0]               rec_ctx,
  input  logic                           rec_ready,

  output logic                           dm_valid,
  output logic [1:0]                     dm_kind,
  output logic [63:0]                    dm_data,

  output logic [1:0]                     ev_rx_frame,
  output logic [1:0]                     ev_rx_bad,
  output logic [1:0]                     ev_rx_dropped,
  output logic [1:0]                     ev_rx_unknown,
  output logic [1:0][7:0]                ev_rx_overflow
);
endmodule
