// Multi-stage synchronizer

module iwf_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] last;

  // capture stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
    end else begin
      meta <= d;
    end
  end

  // resolve stages
  if (STAGES == 1) begin : g_single
    assign last = meta;
  end else begin : g_chain
    logic [STAGES-2:0][WIDTH-1:0] hold;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= {(STAGES-1){RESET_VALUE}};
      end else begin
        hold[0] <= meta;
        for (int i = 1; i < STAGES - 1; i++) begin
          hold[i] <= hold[i-1];
        end
      end
    end

    assign last = hold[STAGES-2];
  end

  assign q = scan_mode ? d : last;

endmodule
