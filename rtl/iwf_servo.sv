// Delay servo and PLL steering

module iwf_servo (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               dm_valid,
  input  logic [1:0]         dm_kind,
  input  logic [63:0]        dm_data,

  input  logic               servo_enable,
  input  logic [31:0]        window,
  input  logic [4:0]         kp_shift,
  input  logic [4:0]         ki_shift,
  input  logic [4:0]         est_shift,

  input  logic               pll_enable,
  input  logic [31:0]        pll_nominal,
  input  logic [4:0]         pll_kp_shift,
  input  logic [4:0]         pll_ki_shift,
  input  logic [4:0]         fill_target,
  input  logic               bf_start,
  input  logic [4:0]         lane_fill,

  output logic signed [23:0] trim,
  output logic               trim_valid,
  output logic [31:0]        pll_freq_word,
  output logic               pll_freq_update,

  output logic [31:0]        last_delay,
  output logic               locked,
  output logic               ev_sample,
  output logic               ev_outlier
);
endmodule
