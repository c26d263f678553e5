// Fractional frame timer

module iwf_frame_timer (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               tu_frame_sync,
  input  logic               sync_arm,
  input  logic [11:0]        sync_bfn,
  output logic               sync_armed,

  input  logic [31:0]        inc_nominal,
  input  logic signed [23:0] trim,
  input  logic               trim_valid,

  output logic [31:0]        time_ns,
  output logic [31:0]        time_gray,

  output logic               step10,
  output logic [6:0]         pos10,
  output logic               step7,
  output logic [4:0]         pos7,
  output logic               bf_start,
  output logic [7:0]         bf_x,
  output logic [7:0]         hfn,
  output logic [11:0]        bfn
);
endmodule
