// Message placement and pool word assembly

module iwf_pool_write #(
  parameter int NUM_CONTEXTS = 16,
  localparam int CTX_W = $clog2(NUM_CONTEXTS)
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           rec_valid,
  input  logic                           rec_port,
  input  logic [1:0]                     rec_kind,
  input  logic [63:0]                    rec_data,
  input  logic [CTX_W-1:0]               rec_ctx,
  output logic                           rec_ready,

  input  logic [NUM_CONTEXTS-1:0]        ctx_enable,
  input  logic [NUM_CONTEXTS-1:0][10:0]  ctx_base,
  input  logic [NUM_CONTEXTS-1:0][6:0]   ctx_msg_len,
  input  logic [NUM_CONTEXTS-1:0][5:0]   ctx_slots,
  input  logic [NUM_CONTEXTS-1:0][15:0]  ctx_start_seq,

  input  logic [NUM_CONTEXTS-1:0][15:0]  ref_seq,
  input  logic [NUM_CONTEXTS-1:0][4:0]   ref_slot,
  input  logic [NUM_CONTEXTS-1:0]        slot_open,
  input  logic [NUM_CONTEXTS-1:0][31:0]  committed,

  output logic                           commit_req_valid,
  output logic [CTX_W-1:0]               commit_req_ctx,
  output logic [4:0]                     commit_req_slot,
  output logic [15:0]                    commit_req_seq,

  output logic [NUM_CONTEXTS-1:0]        ev_seqerr,
  output logic [NUM_CONTEXTS-1:0]        ev_overrun_wr,

  output logic                           wr_valid,
  output logic [10:0]                    wr_addr,
  output logic [127:0]                   wr_data,
  input  logic                           wr_ready
);
endmodule
