// Reset synchronizer

module iwf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic rst_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta  <= 1'b0;
      rst_q <= 1'b0;
    end else begin
      meta  <= 1'b1;
      rst_q <= meta;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : rst_q;

endmodule
