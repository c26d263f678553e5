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

  import iwf_pkg::*;

  logic head_start;
  logic start;
  logic send;

  logic [63:0] word_data;
  logic [7:0]  word_ctrl;
  logic        word_bf_start;

  // start on a basic frame head once the level is reached
  assign head_start = fifo_valid && fifo_data[72];
  assign start      = !running && head_start && (fifo_count >= 5'(LANE_START_LEVEL));
  assign send       = start || (running && fifo_valid);

  // drop words ahead of the first basic frame start
  assign fifo_pop = fifo_valid && (running || !fifo_data[72] || start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      underrun <= 1'b0;
    end else if (start) begin
      running  <= 1'b1;
      underrun <= 1'b0;
    end else if (running && !fifo_valid) begin
      running  <= 1'b0;
      underrun <= 1'b1;
    end
  end

  // output registers, idle words unless sending
  always_ff @(posedge clk) begin
    if (!rst_n || !send) begin
      word_data     <= '0;
      word_ctrl     <= '0;
      word_bf_start <= 1'b0;
    end else begin
      word_data     <= fifo_data[63:0];
      word_ctrl     <= fifo_data[71:64];
      word_bf_start <= fifo_data[72];
    end
  end

  // Force idle words while the reset is asserted. After power-up both mux enables can start
  // cleared, so the lane clock may give the registers no edge during the reset.
  assign tx_data     = word_data & {64{rst_n}};
  assign tx_ctrl     = word_ctrl & {8{rst_n}};
  assign tx_bf_start = word_bf_start & rst_n;

endmodule
