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

Clock gates split into leaf copies
----------------------------------

On route-5 the latest ``core_clk`` register (``u_regs.ctx_start_seq[96]``) was reached at 440.4 ps at SS, extracted, against the 350 ps limit. Read stage by stage, its path held 35 ps of port buffer, 104 ps in the gate tree's root and two branch levels, 42 ps in a leaf buffer, 20 ps in a clock gate and 58 ps in the gate's own two-level tree. The other 174 ps were five delay buffers, four above the leaf and one below it. The tree builder had given each of the 208 clock gates a tree of its own, three levels deep below the 128- and 139-flop gates of the buffer manager, and then padded every other branch to the deepest one (81 delay buffers on ``core_clk``). The wires cost about 21 ps in all.

The tree stage now splits each clock gate into copies of at most 20 flops within 40 um, placed at their flops' centre and sized ICGx2, ICGx3 or ICGx5 by their load, and builds no tree below them. The copies are the gate tree's sinks, 12 to a BUFx12 leaf, and the register tree's leaves are BUFx12 as well. The scan restitch no longer removes the tree's dummy loads, which it had taken for buffers left without loads (992 of 1,023 on route-4).

cts-4 ran the new stage on the route-5 placement and cts-5 is the stage of route-6, on its own placement at a density of 0.50. Both are placement estimates from ``own-clocks`` without SPEF.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk SS insertion, skew
     - core_clk FF insertion, skew
     - Macro clock pins, SS
     - Clock gates
     - Delay buffers
   * - route-5 (extracted)
     - 440.4 ps, 112.6 ps
     - 259.3 ps, 63.9 ps
     - 389.6 to 399.2 ps
     - 208
     - 97
   * - cts-4
     - 342.1 ps, 52.5 ps
     - 212.0 ps, 39.1 ps
     - 320.2 to 342.1 ps
     - 734
     - 13
   * - cts-5
     - 368.9 ps, 62.1 ps
     - 231.4 ps, 45.8 ps
     - within the flops' span
     - 734
     - -

cts-5 misses the insertion limit by 19 ps. The spread placement moved buffer manager flops into the channels between the pairs, and its latest sink (``u_buffer_manager.last_word[6][2]``) now sits four BUFx12 branch levels, a leaf driving 13 gate copies (60 ps) and an ICGx5 (48 ps) from the port. Four variants of the tree settings on the route-6 placement (larger register clusters, BUFx16f leaves, larger gate copies, smaller gate clusters) came out between 371 and 387 ps, and a fifth, with BUFx16f throughout the tree, stopped because the stage found no leaf buffer of the register tree. The settings of cts-4 were kept. A shallower gate tree, with the first branch level driven from the port buffer, is the next step and has not been tried.

cts-6: the gate tree's root buffer taken out
--------------------------------------------

The tree stage of route-8 (31ffed8) estimates 368.3 ps of insertion and 62.1 ps of skew for ``core_clk`` at SS in ``func_opt10``, with placement parasitics. Its latest sink's clock path, read with ``report_checks -format full_clock_expanded`` on the tree stage's database, runs through the BUFx16f port buffer (27.4 ps), a 17.6 ps wire to the gate tree's root BUFx12 (43.1 ps), three BUFx12 branch levels (34.2, 34.5 and 44.4 ps, the last driving 13 leaves over a 24 ps wire), a BUFx12 leaf driving 13 clock gate copies (60.4 ps) and an ICGx5 (44.8 ps).

cts-6 took the gate tree's root buffer out in a scratch copy of that database, so that the port buffer drives the two first branch buffers itself. The estimate became worse: 379.7 ps of insertion at ``u_buffer_manager.u_pair2.rd_side_reg`` and 89.4 ps of skew at SS, since the port buffer also drives the register tree's root and its added load and wire delayed that tree more than the gate tree gained. It was not taken into the flow. What remains is a tree with fewer, stronger levels between the port and the clock gate copies, for example an own trunk on a low-resistance layer, which has not been built.

cts-7: the core_clk port buffer in SLVT, on route-8
----------------------------------------------------

``own-clocks`` on route-8's final database with its SPEF (extracted wires, every mode and corner) reads ``core_clk`` at SS at 283.0 to 350.8 ps, 67.8 ps of skew, and misses the 350 ps insertion limit by 0.8 ps at ``u_regs.ctx_cont_len[19]``. Every other clock, and ``core_clk`` at FF (222.9 ps), meets its limits.

The port buffer ``input8372`` (BUFx16f) is common to every ``core_clk`` sink, so a faster port buffer moves every arrival alike and leaves the skew as it is. cts-7 swapped it from the LVT to the SLVT flavour in a scratch copy of route-8's final database, which keeps its outline, pins and wires, and ran ``own-clocks`` again with route-8's SPEF: ``core_clk`` at SS then reads 278.8 to 346.6 ps, 67.8 ps of skew, and every one of the 144 clock items passes. The swap is not in the flow yet: put into the ``eco_swap`` stage, it changes the final netlist, and the sign-off run, the simulations and the hand-off would all have to run again on it. Its effect on the port paths' setup and hold has not been timed.
