Clock tree runs
===============

Three builds of the clock trees were run on the placed design, each from ``make cts`` at the slow corner with placement parasitics and clock wires on M5. Latencies come from ``report_clock_skew`` and ``report_checks -format full_clock_expanded`` in the tree stage, so they are estimates before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Delay buffers
     - core_clk latest sink
     - core_clk setup skew
   * - cts-1
     - none (placement repair had buffered the clock nets)
     - 4,103
     - not measured (the stage stopped)
     - not measured
   * - cts-2
     - repair kept out of the clock nets, macros hung on the net above their nearest leaf
     - 99
     - 631 ps
     - 447 ps
   * - cts-3
     - BUFx16f port buffers, a buffer of its own for each macro, tree buffers given to the pair regions
     - 95
     - 410 ps
     - 265 ps

cts-1. Placement's ``repair_design`` had put ``load_slew`` and ``wire`` buffers into the ``core_clk`` network (BUFx16f, BUFx6f), so the tree builder found the clock split over dozens of nets, built a tree for each and balanced them with 4,103 delay buffers. The tree stage then found no leaf buffer of the ungated register tree, because the nets no longer started at the port. Placement now marks every net of the clock networks (271 nets, traced from the clock ports and the lane mux outputs through buffers, inverters and clock gates) as don't-touch during its repair.

cts-2. The tree came out with 99 delay buffers, but the latest register was 631 ps from the port. Its path shows two causes:

::

     2   12.0   79.0   48.8   52.5 ^ input8628/Y (BUFx2_ASAP7_75t_L)
     ...
    11   85.4   39.0   42.6  373.3 ^ clkbuf_4_10_0_net8628_regs/Y (BUFx12_ASAP7_75t_L)
     7   15.3   49.2  256.8  630.1 ^ clkbuf_leaf_123_net8628_regs/Y (BUFx8_ASAP7_75t_L)

The port buffer that ``buffer_ports`` chose was a BUFx2, and two macro clock pins hung at the far end of a level-4 net made its wire slow for every leaf below it. The tree stage now sizes each clock port buffer to BUFx16f and gives each macro a BUFx8 of its own beside its clock pin, fed from the same level-4 net.

cts-3. The latest register is 410 ps from the port, and the skew that ``report_clock_skew`` gives (265 ps) is measured against the clock gates' own clock pins, which sit a gate and a leaf level above their registers. Five delay buffers at the root of the register tree (about 130 ps) balance the ungated registers against the gated ones. Insertion is therefore above the specification's 350 ps at the slow corner; the routed figures are in the sign-off records.
