// Option switchover sequencer

module iwf_option_switch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  input  logic       opt7_req,
  input  logic       bf_start,

  input  logic [1:0] on_opt10,
  input  logic [1:0] on_opt7,
  input  logic [1:0] lane_running,
  input  logic [1:0] lane_underrun,

  output logic       sel_opt7,
  output logic       opt7,
  output logic       run,
  output logic       flush,
  output logic       busy,
  output logic [1:0] lane_running_sync,
  output logic [1:0] lane_underrun_sync
);
endmodule
