// Channel logic of two facing pool banks

module iwf_bank_pair
  import iwf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [1:0]         rd_en,
  input  logic [BANK_AW-1:0] rd_row,
  input  logic [1:0]         wr_en,
  input  logic [BANK_AW-1:0] wr_row,
  input  logic [WORD_W-1:0]  wr_data,

  output logic [WORD_W-1:0]  rd_data
);

  logic [1:0]              pin_ce;
  logic [1:0]              pin_we;
  logic [1:0][BANK_AW-1:0] pin_addr;
  logic [WORD_W-1:0]       pin_wdata;
  logic [WORD_W-1:0]       bank0_rdata;
  logic [WORD_W-1:0]       bank1_rdata;
  logic                    rd_load;
  logic                    rd_side;

  // macro pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ce <= '0;
      pin_we <= '0;
    end else begin
      pin_ce <= rd_en | wr_en;
      pin_we <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rd_en[b] || wr_en[b]) begin
        pin_addr[b] <= rd_en[b] ? rd_row : wr_row;
      end
    end
  end

  // One write per cycle in the whole pool, so both banks share the data register.
  always_ff @(posedge clk) begin
    if (|wr_en) begin
      pin_wdata <= wr_data;
    end
  end

  iwf_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (pin_ce[0]),
    .we    (pin_we[0]),
    .addr  (pin_addr[0]),
    .wdata (pin_wdata),
    .rdata (bank0_rdata)
  );

  iwf_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (pin_ce[1]),
    .we    (pin_we[1]),
    .addr  (pin_addr[1]),
    .wdata (pin_wdata),
    .rdata (bank1_rdata)
  );

  // pair read register
  always_ff @(posedge clk) begin
    rd_load <= |(pin_ce & ~pin_we);
    rd_side <= pin_ce[1] & ~pin_we[1];
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      rd_data <= rd_side ? bank1_rdata : bank0_rdata;
    end
  end

endmodule
