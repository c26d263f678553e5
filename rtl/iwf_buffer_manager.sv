// IQ pool, write placement, prefetch reads and sample buffers

module iwf_buffer_manager #(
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

  input  logic                           rd_req_valid,
  input  logic [CTX_W-1:0]               rd_req_ctx,
  input  logic [10:0]                    rd_req_addr,
  input  logic                           rd_req_zero,

  input  logic [NUM_CONTEXTS-1:0]        buf_clear,
  output logic [NUM_CONTEXTS-1:0][1:0]   buf_words,
  output logic [NUM_CONTEXTS-1:0][3:0]   buf_samples,
  output logic [NUM_CONTEXTS-1:0][31:0]  buf_sample0,
  output logic [NUM_CONTEXTS-1:0][31:0]  buf_sample1,
  input  logic [NUM_CONTEXTS-1:0]        take_one,
  input  logic [NUM_CONTEXTS-1:0]        take_two
);
endmodule
