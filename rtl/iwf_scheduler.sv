// Playout state and deadline-ordered prefetch

module iwf_scheduler #(
  parameter int NUM_CONTEXTS = 16,
  localparam int CTX_W = $clog2(NUM_CONTEXTS)
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           bf_start,
  input  logic [7:0]                     bf_x,
  input  logic [7:0]                     hfn,
  input  logic [11:0]                    bfn,

  input  logic [NUM_CONTEXTS-1:0]        ctx_enable,
  input  logic [NUM_CONTEXTS-1:0][10:0]  ctx_base,
  input  logic [NUM_CONTEXTS-1:0][6:0]   ctx_msg_len,
  input  logic [NUM_CONTEXTS-1:0][5:0]   ctx_slots,
  input  logic [NUM_CONTEXTS-1:0][15:0]  ctx_start_seq,
  input  logic [NUM_CONTEXTS-1:0][27:0]  ctx_air_time,

  input  logic                           commit_req_valid,
  input  logic [CTX_W-1:0]               commit_req_ctx,
  input  logic [4:0]                     commit_req_slot,
  input  logic [15:0]                    commit_req_seq,

  output logic [NUM_CONTEXTS-1:0][15:0]  ref_seq,
  output logic [NUM_CONTEXTS-1:0][4:0]   ref_slot,
  output logic [NUM_CONTEXTS-1:0]        slot_open,
  output logic [NUM_CONTEXTS-1:0][31:0]  committed,

  output logic                           rd_req_valid,
  output logic [CTX_W-1:0]               rd_req_ctx,
  output logic [10:0]                    rd_req_addr,
  output logic                           rd_req_zero,
  input  logic [NUM_CONTEXTS-1:0][1:0]   buf_words,
  output logic [NUM_CONTEXTS-1:0]        buf_clear,

  output logic [NUM_CONTEXTS-1:0]        ctx_playing,
  output logic [NUM_CONTEXTS-1:0][1:0]   ctx_phase,

  output logic [NUM_CONTEXTS-1:0]        ev_msg,
  output logic [NUM_CONTEXTS-1:0]        ev_overrun_late,
  output logic [NUM_CONTEXTS-1:0]        ev_underrun
);
endmodule
