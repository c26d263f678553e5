// Reset X testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real RESET_NS   = 200.0;
  localparam real SETTLE_NS  = 100.0;
  localparam real RUN_NS     = 2000.0;
  localparam int  SHOWN      = 10;
  localparam int  ACK_CYCLES = 50;

  // ports
  logic        core_clk = 1'b0;
  logic        eth_rx_clk0 = 1'b0;
  logic        eth_rx_clk1 = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cpri_clk_10 = 1'b0;
  logic        cpri_clk_7 = 1'b0;
  logic        rst_n;
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire  [31:0] pll_freq_word;
  wire         pll_freq_update;
  wire  [63:0] cpri0_tx_data;
  wire  [7:0]  cpri0_tx_ctrl;
  wire         cpri0_tx_bf_start;
  wire  [63:0] cpri1_tx_data;
  wire  [7:0]  cpri1_tx_ctrl;
  wire         cpri1_tx_bf_start;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire         csr_err;
  wire  [31:0] scan_out;

  // functional clocks
  always #(0.904224 / 2) core_clk = ~core_clk;
  always #(2.56 / 2) eth_rx_clk0 = ~eth_rx_clk0;
  always #(2.56 / 2) eth_rx_clk1 = ~eth_rx_clk1;
  always #(10.0 / 2) cfg_clk = ~cfg_clk;
  always #(2.712673 / 2) cpri_clk_10 = ~cpri_clk_10;
  always #(8.13802 / 2) cpri_clk_7 = ~cpri_clk_7;

  // One reset drives every reset port. It is low from time 0, and
  // +skip_reset keeps it high instead, to show that the check fails.
  meldorf_iwf dut (
    .core_clk          (core_clk),
    .rst_core_n        (rst_n),
    .tu_frame_sync     (1'b0),
    .pll_freq_word     (pll_freq_word),
    .pll_freq_update   (pll_freq_update),
    .eth_rx_clk0       (eth_rx_clk0),
    .rst_eth0_n        (rst_n),
    .eth0_rx_data      (64'd0),
    .eth0_rx_valid     (1'b0),
    .eth0_rx_sop       (1'b0),
    .eth0_rx_eop       (1'b0),
    .eth0_rx_empty     (3'd0),
    .eth0_rx_err       (1'b0),
    .eth_rx_clk1       (eth_rx_clk1),
    .rst_eth1_n        (rst_n),
    .eth1_rx_data      (64'd0),
    .eth1_rx_valid     (1'b0),
    .eth1_rx_sop       (1'b0),
    .eth1_rx_eop       (1'b0),
    .eth1_rx_empty     (3'd0),
    .eth1_rx_err       (1'b0),
    .cpri_clk_10       (cpri_clk_10),
    .cpri_clk_7        (cpri_clk_7),
    .rst_lane0_n       (rst_n),
    .rst_lane1_n       (rst_n),
    .cpri0_tx_data     (cpri0_tx_data),
    .cpri0_tx_ctrl     (cpri0_tx_ctrl),
    .cpri0_tx_bf_start (cpri0_tx_bf_start),
    .cpri1_tx_data     (cpri1_tx_data),
    .cpri1_tx_ctrl     (cpri1_tx_ctrl),
    .cpri1_tx_bf_start (cpri1_tx_bf_start),
    .cfg_clk           (cfg_clk),
    .rst_cfg_n         (rst_n),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .csr_err           (csr_err),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (32'd0),
    .scan_out          (scan_out)
  );

  // control outputs
  localparam int CONTROLS = 6;
  wire [CONTROLS-1:0] control_known = {
    ^pll_freq_update !== 1'bx,
    ^cpri0_tx_ctrl !== 1'bx,
    ^cpri0_tx_bf_start !== 1'bx,
    ^cpri1_tx_ctrl !== 1'bx,
    ^cpri1_tx_bf_start !== 1'bx,
    ^csr_ack !== 1'bx
  };

  function automatic string control_name(input int index);
    case (index)
      5: return "pll_freq_update";
      4: return "cpri0_tx_ctrl";
      3: return "cpri0_tx_bf_start";
      2: return "cpri1_tx_ctrl";
      1: return "cpri1_tx_bf_start";
      default: return "csr_ack";
    endcase
  endfunction

  // csr_err and csr_rdata have no reset and count only while csr_ack is high
  wire answer_known = (csr_ack !== 1'b1) || (^{csr_err, csr_rdata} !== 1'bx);

  bit checking = 1'b0;
  int unknown_seen = 0;
  int answers_seen = 0;
  int failures = 0;
  real last_unknown [CONTROLS];

  // note when each output was last unknown, and fail once checking has begun
  task automatic look_at_controls();
    for (int index = 0; index < CONTROLS; index++) begin
      if (!control_known[index]) begin
        last_unknown[index] = $realtime;
        if (checking) begin
          if (unknown_seen < SHOWN) begin
            $display("FAIL %s is unknown at %0.3f ns", control_name(index), $realtime);
          end
          unknown_seen++;
        end
      end
    end
    if (checking && !answer_known) begin
      if (unknown_seen < SHOWN) begin
        $display("FAIL csr_err or csr_rdata is unknown with csr_ack high at %0.3f ns", $realtime);
      end
      unknown_seen++;
    end
  endtask

  // Outputs that change in one time step do so in some order, so look once
  // the step has settled.
  always @(control_known or answer_known) begin
    #0;
    look_at_controls();
  end

  always @(posedge csr_ack) begin
    if (checking) answers_seen++;
  end

  // count basic frames on both lanes
  int frames0 = 0;
  int frames1 = 0;

  always @(posedge cpri0_tx_bf_start) begin
    if (checking) frames0++;
  end

  always @(posedge cpri1_tx_bf_start) begin
    if (checking) frames1++;
  end

  // register read through the four-phase handshake
  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int cycles;
    @(negedge cfg_clk);
    csr_addr = address;
    csr_we = 1'b0;
    csr_req = 1'b1;
    cycles = 0;
    while (csr_ack !== 1'b1 && cycles < ACK_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (csr_ack !== 1'b1) begin
      $display("FAIL no csr_ack within %0d cfg_clk cycles of a read of 0x%03h", ACK_CYCLES, address);
      failures++;
    end
    data = csr_rdata;
    error = csr_err;
    csr_req = 1'b0;
    cycles = 0;
    while (csr_ack !== 1'b0 && cycles < ACK_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (csr_ack !== 1'b0) begin
      $display("FAIL csr_ack stays high after the read of 0x%03h", address);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] id;
    logic        id_error;
    real         release_ns;

    // hold the resets with the clocks running, then release them together
    rst_n = 1'b0;
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      $display("reset_x_tb: resets never asserted (+skip_reset)");
    end
    #(RESET_NS);
    rst_n = 1'b1;
    release_ns = $realtime;
    $display("reset_x_tb: resets released at %0.1f ns", release_ns);

    #(SETTLE_NS);
    checking = 1'b1;
    $display("reset_x_tb: checking the control outputs from %0.1f ns", $realtime);
    $fflush;
    look_at_controls();

    // read ID while the outputs are watched
    csr_read(12'h000, id, id_error);
    $display("reset_x_tb: ID reads 0x%08h, csr_err %b", id, id_error);
    if (id_error !== 1'b0 || id[31:8] !== 24'h4957_02) begin
      $display("FAIL ID read 0x%08h with csr_err %b, expected 0x495702NN and 0", id, id_error);
      failures++;
    end

    #(release_ns + RUN_NS - $realtime);
    look_at_controls();
    checking = 1'b0;

    // report
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      $display("reset_x_tb: %-18s last unknown at %0.3f ns", control_name(index), last_unknown[index]);
    end
    $display("reset_x_tb: basic frames seen, lane 0 %0d, lane 1 %0d", frames0, frames1);
    $display("reset_x_tb: not checked, unknown bits at the end: pll_freq_word %0d, cpri0_tx_data %0d, cpri1_tx_data %0d, csr_rdata %0d",
             unknown_bits(pll_freq_word), unknown_bits(cpri0_tx_data), unknown_bits(cpri1_tx_data),
             unknown_bits(csr_rdata));

    failures += unknown_seen;
    if (answers_seen == 0) begin
      $display("FAIL csr_ack never rose while the outputs were watched");
      failures++;
    end
    if (failures == 0) begin
      $display("PASS reset_x_tb: %0d control outputs known from %0.1f to %0.1f ns",
               CONTROLS, release_ns + SETTLE_NS, $realtime);
    end else begin
      $display("FAIL reset_x_tb: %0d failures, %0d unknown control output samples", failures, unknown_seen);
    end
    $finish;
  end

  function automatic int unknown_bits(input logic [63:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) count++;
    end
    return count;
  endfunction

endmodule
