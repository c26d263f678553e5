// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam real SETTLE = 8.5;
  localparam int  PHASES = 5;
  localparam int  SHOWN  = 3;

  // ports
  logic        core_clk = 1'b0;
  logic        eth_rx_clk0 = 1'b0;
  logic        eth_rx_clk1 = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cpri_clk_10 = 1'b0;
  logic        cpri_clk_7 = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;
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

  `include "scan_chains.svh"

  // every clock port at 100 MHz
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) eth_rx_clk0 = ~eth_rx_clk0;
  always #(PERIOD / 2) eth_rx_clk1 = ~eth_rx_clk1;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;
  always #(PERIOD / 2) cpri_clk_10 = ~cpri_clk_10;

  // Pulse cpri_clk_7 for 2 ns inside the low phase of cpri_clk_10. A lane
  // clock that also passed the gated option-7 path would then rise twice a
  // cycle, where two overlapping 50% clocks would merge into one pulse.
  initial begin
    #(PERIOD + 1.0);
    forever begin
      cpri_clk_7 = 1'b1;
      #2.0;
      cpri_clk_7 = 1'b0;
      #(PERIOD - 2.0);
    end
  end

  // Resets stay released and every functional input low. The reset
  // synchronizers are bypassed in scan_mode, and scan_en selects SI.
  meldorf_iwf dut (
    .core_clk          (core_clk),
    .rst_core_n        (1'b1),
    .tu_frame_sync     (1'b0),
    .pll_freq_word     (pll_freq_word),
    .pll_freq_update   (pll_freq_update),
    .eth_rx_clk0       (eth_rx_clk0),
    .rst_eth0_n        (1'b1),
    .eth0_rx_data      (64'd0),
    .eth0_rx_valid     (1'b0),
    .eth0_rx_sop       (1'b0),
    .eth0_rx_eop       (1'b0),
    .eth0_rx_empty     (3'd0),
    .eth0_rx_err       (1'b0),
    .eth_rx_clk1       (eth_rx_clk1),
    .rst_eth1_n        (1'b1),
    .eth1_rx_data      (64'd0),
    .eth1_rx_valid     (1'b0),
    .eth1_rx_sop       (1'b0),
    .eth1_rx_eop       (1'b0),
    .eth1_rx_empty     (3'd0),
    .eth1_rx_err       (1'b0),
    .cpri_clk_10       (cpri_clk_10),
    .cpri_clk_7        (cpri_clk_7),
    .rst_lane0_n       (1'b1),
    .rst_lane1_n       (1'b1),
    .cpri0_tx_data     (cpri0_tx_data),
    .cpri0_tx_ctrl     (cpri0_tx_ctrl),
    .cpri0_tx_bf_start (cpri0_tx_bf_start),
    .cpri1_tx_data     (cpri1_tx_data),
    .cpri1_tx_ctrl     (cpri1_tx_ctrl),
    .cpri1_tx_bf_start (cpri1_tx_bf_start),
    .cfg_clk           (cfg_clk),
    .rst_cfg_n         (1'b1),
    .csr_req           (1'b0),
    .csr_we            (1'b0),
    .csr_addr          (12'd0),
    .csr_wdata         (32'd0),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .csr_err           (csr_err),
    .scan_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // pattern source, the same in every simulator
  logic [31:0] seed = 32'h2545f491;

  function automatic bit next_bit();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed[0];
  endfunction

  bit stream [CHAINS][PHASES * LONGEST];
  int wrong [CHAINS];
  int compared [CHAINS];
  bit held_zero [TARGETS];
  bit held_one [TARGETS];
  int failures = 0;

  // Build each chain's input so that the first four phases end with its flops
  // at QN 0, QN 1, random values and their complement. The fifth shifts zeros
  // to unload. Bits before the last load of a phase only pass through.
  task automatic build_patterns();
    bit random_load [LONGEST];
    bit [LONGEST-1:0] invert;
    int length;
    int last;
    bit want;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = report_length(chain);
      invert = stage_invert(chain);
      for (int position = 0; position < LONGEST; position++) begin
        random_load[position] = next_bit();
      end
      for (int phase = 0; phase < PHASES; phase++) begin
        last = (phase + 1) * LONGEST - 1;
        for (int cycle = phase * LONGEST; cycle <= last; cycle++) begin
          stream[chain][cycle] = (phase == 4) ? 1'b0 : next_bit();
        end
        if (phase < 4) begin
          for (int position = 0; position < length; position++) begin
            case (phase)
              0: want = 1'b0;
              1: want = 1'b1;
              2: want = random_load[position];
              default: want = ~random_load[position];
            endcase
            stream[chain][last - position] = want ^ invert[position];
          end
        end
      end
    end
  endtask

  // check the chain table against the chain report
  task automatic check_structure();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (traced_length(chain) != report_length(chain)) begin
        $display("FAIL chain %0d (%s): %0d flops traced in the netlist, %0d in the chain report",
                 chain, chain_domain(chain), traced_length(chain), report_length(chain));
        failures++;
      end
      if (!ends_match(chain)) begin
        $display("FAIL chain %0d (%s): first or last flop differs from the chain report",
                 chain, chain_domain(chain));
        failures++;
      end
    end
    if (ORPHANS != 0) begin
      $display("FAIL %0d scan flops are on no chain", ORPHANS);
      failures++;
    end
  endtask

  // compare every scan output once a whole chain length has been shifted in
  task automatic compare_outputs(input int cycle);
    int length;
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = report_length(chain);
      if (cycle >= length - 1) begin
        expected = stream[chain][cycle - length + 1] ^ chain_invert(chain);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] < SHOWN) begin
            $display("FAIL chain %0d (%s): shift %0d, scan_out[%0d] is %b, expected %b",
                     chain, chain_domain(chain), cycle, chain, scan_out[chain], expected);
          end
          wrong[chain]++;
        end
      end
    end
  endtask

  // check the named flops after a load
  task automatic check_targets(input int phase);
    bit [LONGEST-1:0] invert;
    int chain;
    int position;
    bit expected;
    for (int target = 0; target < TARGETS; target++) begin
      chain = target_chain(target);
      position = target_position(target);
      invert = stage_invert(chain);
      expected = stream[chain][(phase + 1) * LONGEST - 1 - position] ^ invert[position];
      if (target_qn[target] !== expected) begin
        $display("FAIL chain %0d (%s): %s holds QN %b after phase %0d, expected %b",
                 chain, chain_domain(chain), target_name(target), target_qn[target], phase + 1, expected);
        failures++;
      end else if (expected) begin
        held_one[target] = 1'b1;
      end else begin
        held_zero[target] = 1'b1;
      end
    end
  endtask

  initial begin
    int total;
    int chains_wrong;
    int bits;

    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d flops to load with 0 and 1",
             CHAINS, LONGEST, TARGETS);
    check_structure();
    $fflush;
    build_patterns();

    // shift, one bit a cycle on every chain
    total = PHASES * LONGEST;
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      @(posedge core_clk);
      #(SETTLE);
      compare_outputs(cycle);
      if ((cycle + 1) % LONGEST == 0) begin
        check_targets(cycle / LONGEST);
        $display("scan_shift_tb: phase %0d of %0d shifted at %0.0f ns", cycle / LONGEST + 1, PHASES, $realtime);
        $fflush;
      end
    end

    // every named flop must have held both values
    for (int target = 0; target < TARGETS; target++) begin
      if (!held_zero[target] || !held_one[target]) begin
        $display("FAIL chain %0d: %s did not hold both 0 and 1",
                 target_chain(target), target_name(target));
        failures++;
      end
    end

    // summary by chain
    chains_wrong = 0;
    bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits += compared[chain];
      if (compared[chain] != total - report_length(chain) + 1) begin
        $display("FAIL chain %0d (%s): only %0d bits compared", chain, chain_domain(chain), compared[chain]);
        failures++;
      end
      if (wrong[chain] != 0) begin
        $display("FAIL chain %0d (%s): %0d of %0d bits wrong", chain, chain_domain(chain),
                 wrong[chain], compared[chain]);
        chains_wrong++;
      end
    end
    failures += chains_wrong;

    if (failures == 0) begin
      $display("PASS scan_shift_tb: %0d chains, %0d bits compared, %0d flops held 0 and 1",
               CHAINS, bits, TARGETS);
    end else begin
      $display("FAIL scan_shift_tb: %0d failures, %0d of %0d chains with wrong bits", failures, chains_wrong, CHAINS);
    end
    $finish;
  end

endmodule
