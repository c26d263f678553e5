Release 1.3 layout (route-13)
=============================

Run route-13 builds release 1.3's sources with release 1.1's flow from an empty build folder: ``make gds`` on 8 threads, on a 15-core machine shared with the sign-off function runs (bench-13, mutants-13, coverage-13) for its first hour. The flow's scripts and settings are release 1.1's but for the scan exclusion of the two FIFO active flags that have an asynchronous clear (``SCAN_EXCLUDE``). A first start at 0c06ac6 was stopped in global placement when its scan replacement showed four flags with a tied asynchronous clear off the chains, on the FIFO sides whose clocks keep running; commit 95fbc81 gives those sides a scan flop with a synchronous reset. The second start, at 95fbc81, reached the detailed route, and is the one that the table below describes. Its pins had moved against release 1.1's (the table after it), so it was stopped in its detailed route, and the third start, at 8ba904a, places every signal pin from release 1.1's pin table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth
     - 85 s
     - 76,085 cells, 17,296 flops; the servo 1,447 flops (1,029 before the repairs)
   * - scan_replace
     - 8 s
     - 17,272 flops swapped; off the chains the 26 reset synchronizer flops and the four FIFO flags with an asynchronous clear (``u_egress0.rd_active_reg``, ``u_egress1.rd_active_reg``, ``u_ingress0.wr_active_reg``, ``u_ingress1.wr_active_reg``)
   * - global_place
     - 738 s
     - -72.9 ps worst setup on the placement estimate before repair, -1,902.7 ps total
   * - scan_stitch
     - 8 s
     - 32 chains, the ``core_clk`` chains 609 flops each
   * - place
     - 174 s
     - 83,104 cells, 0.2% SLVT; worst setup +11.25 ps at SS (``core_clk``, ``u_frame_timer.bf_x[2]`` to ``u_scheduler.g_ctx[5].phase_q[1]``)
   * - clock_tree to cts
     - 8 min
     - hold after the tree +14.7 ps (``scan_shift``), +15.0 ps (``func_opt10``, ``func_opt7``) on the estimate; 90,218 cells, 2.2% SLVT
   * - global_route
     - 593 s
     - before repair -219.7 ps setup (``u_servo.rows[142]`` QN at 677 ps of slew into ``scan_out[13]``) and -4.0 ps hold; after repair +9.3 ps setup, hold -4.0 ps left for the ECO's hold fix; 90,410 cells, 2.3% SLVT

The floorplan and scan check (``make ci-flow`` on route-13's scan stitch database) passed its 91 items with no miss, and showed each of its breaks caught. ``signoff run --early`` on the same database passed 5 checks (early-13): constrained 26 of 26 and sdc 34 of 34 items, 125,459 timed endpoints and 15 exceptions.

Pins against release 1.1. The pin placer places each group within its edge region by wirelength after the first global placement, so route-13's pins moved within their regions (read from its global placement database; the integration guide gives release 1.1's from handoff-5):

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.1 (handoff-5)
     - route-13
   * - ``eth0_rx_*`` (west)
     - y 139.5 to 163.1
     - y 88.4 to 95.1
   * - ``eth1_rx_*`` (west)
     - y 151.8 to 174.4
     - y 112.3 to 123.2
   * - receive clocks and resets (west)
     - y 168.7 to 173.0
     - y 134.7 to 138.3
   * - ``cpri1_tx_*`` (east)
     - y 88.4 to 112.2
     - y 88.4 to 119.6
   * - ``cpri0_tx_*`` (east)
     - y 130.0 to 159.7
     - y 146.2 to 169.0
   * - lane clocks and resets (east)
     - y 172.9 to 173.2
     - y 159.9 to 165.3
   * - ``cfg_clk``, ``rst_cfg_n``, ``csr_*`` (north)
     - x 79.0 to 119.9
     - x 100.9 to 119.9
   * - ``tu_frame_sync``, ``core_clk``, ``rst_core_n`` (north)
     - x 125.7 to 125.9
     - x 120.0 to 125.9
   * - ``pll_*`` (north)
     - x 127.9 to 172.2
     - x 127.9 to 178.5

The scan ports did not move. Each group stays on its edge and layer, but a chip laid out for release 1.1's abstract would have to be wired again to the second start's. The flow therefore places every signal pin from a table (``flow/pins_release11.txt``, ``make pin-table``) written from release 1.1's global placement, which was rebuilt at df6c259 on 8 threads with release 1.1's stage hashes (synth 34ecc8aefbe85673 to global_place 5e33c06a02dfee6c, as in runs/release.rst). Read from the table, the pin ranges are the integration guide's to the 0.1 um that it gives. The table's reader fails on a line it cannot read, on a name that is no port and on a port without a line, each seen on a broken copy of the table. The third start's floorplan placed 480 pins from it.

Third start. The checks on the second start's scan stitch database were run again on the third's (8ba904a): the floorplan and scan check passed its items with no miss (480 pins, 0 misplaced, 0 off their layers), and ``signoff run --early`` passed 5 checks again, with the same 125,459 timed endpoints and 15 exceptions. Its placement read +11.72 ps at SS after repair (``core_clk``, into ``u_scheduler.g_ctx[5].committed_q[30]``), against +11.25 ps in the second start with pins by wirelength; its global placement read -70.5 ps before repair (-72.9 ps).

Gate-level bench on the synthesized netlist (gatesim-13). ``signoff run --only gatesim`` on route-13's ``synth.v`` with the bench of b279b4d passed all 12 runs on the synthesized netlist, each from three random starts and from all ones, in 1,806 s at ``-j 4``. Its item for the final netlist failed, as it must, because no final database existed yet; the run is not a sign-off of the final netlist.

Third start, global route: +8.6 ps worst setup and +5.4 ps worst hold after repair, 90,429 cells, 2.6% SLVT. Its detailed route started at about 20:24.

Third start, detailed route: 0 violations after iterations that left 24,614, 2,754, 1,323, 24, 7, 7 and 0, in 3,470 s, for its first part beside the CI run ci25. The ECO stage started at about 21:14.

The layout picture ``runs/layout_route13.png`` is of the final database (``make pictures``, ``flow/layout_picture.py`` on ``final.odb``), and the congestion map ``runs/congestion_route13.png`` and its table ``runs/congestion_route13.txt`` are of the third start's global route: no gcell over its capacity, 17,000 of 133,610 above 90% over M2 to M6, M2 76.4% used.

Third start, ECO stage (from about 21:14). On the extracted detailed route it read 18,596 register clock pins at worst 58.6 ps of slew at TT and changed three drivers, to 53.7 ps worst (``clkbuf_leaf_76_net9679`` to ``BUFx16f``, ``u_egress0._2712__6`` to ``ICGx5p33DC``, ``clkbuf_3_2_0_lane_clk1`` to ``INVx8`` SLVT). Setup repair changed 150 cells (125 new), and hold repair to its margin added 141 cells in ``func_opt10``, 7 in ``func_opt7`` and 1 in ``scan_shift``, after which the extracted route read 8.1, 8.0 and 8.2 ps of worst hold at FF, to 90,703 cells, 2.7% SLVT. It then removed every signal wire (83,202 nets), kept the guides and routed the block again.
The ECO's routing from the guides ended with no violation in 3,749 s (iterations 24,935, 2,830, 1,503, 24, 6, 6, 0), and the stage ended after 4,786 s. Lines of its check on the extracted routing (``reports/eco_timing.txt``; the other modes read the same, and every fast-corner slew line passed):

::

   ok   setup                  func_opt10 slow worst 19.7 ps
   ok   hold                   func_opt10 slow worst 5.7 ps
   MISS max_slew               func_opt10 slow 1 pins over the limit, 2 over 300 ps
   ok   setup                  func_opt10 fast worst 194.3 ps
   ok   hold                   func_opt10 fast worst 7.0 ps
   ok   setup                  func_opt7 slow worst 19.7 ps
   ok   hold                   func_opt7 fast worst 7.0 ps
   ok   setup                  scan_shift slow worst 1087.8 ps
   ok   hold                   scan_shift fast worst 7.0 ps

The one slew miss, ``u_buffer_manager._8450_/C`` at 327.19 ps against 320 ps at SS in every mode, was mended by the metal-only swap stage (``eco_swap``, 114 s): one threshold swap, 0 pins over the limit at SS, setup +19.7 ps and hold +5.7 ps after it, 90,703 cells, 2.7% SLVT. The ECO hold fix stage (``eco_fix``) was stopped with the session once, and ``make gds`` at 1a464d2, whose flow inputs equal 8ba904a's, started it again from the swap stage's database; every earlier stage read ``up to date``. Hold repair to the 15 ps margin on the extracted routing inserted 4 buffers, in ``func_opt10`` (none in the other modes). Routing them with their 84 neighbouring nets cleared stopped after 2,288 s on DRT-1231 (``u_ingress1.mem[4][1]_reg/SE`` without an access point), so the stage removed every signal wire (83,753 nets), kept the guides and routed the block again: no violation after iterations that left 24,875, 2,784, 1,516, 20, 2, 2 and 0, in 4,687 s. The stage took 7,594 s in all. Its check on the extracted routing:

::

   ok   setup                  func_opt10 slow worst 13.8 ps
   ok   hold                   func_opt10 slow worst 5.6 ps
   ok   max_slew               func_opt10 slow 0 pins over the limit, 0 over 300 ps
   ok   setup                  func_opt10 fast worst 195.1 ps
   ok   hold                   func_opt10 fast worst 7.9 ps
   ok   setup                  scan_shift slow worst 1091.4 ps
   ok   hold                   scan_shift fast worst 7.9 ps
   == eco_fix: every mode meets setup, hold and slew at both corners

``func_opt7`` read the same as ``func_opt10``. The full reroute cost 5.9 ps of setup against the ECO's routing (+19.7 ps).

Final database, fill and GDS. ``finish`` and ``gds`` took 6 minutes together, and ``make pictures`` drew the layout picture and the congestion map.

Sign-off run signoff-full-7 (``make signoff``, ``signoff run signoff/meldorf_iwf.toml --record -j 11``) started at about 01:31 beside handoff-6 and the own checks. Its crossings check failed one item:

::

   FAIL  crossings    23 of 24 items passed, 223 s
         fail reset/rst_core_n: rst_eth0_n to u_ingress0.wr_active_reg: stage 1 of 2 (u_ingress0.wr_active_reg)
         must feed one flip-flop of its own clock and nothing else, and feeds clknet_0__36662_.ENA, ...

The sign-off configuration had listed the four FIFO active flags, which their reset ports clear at once, under the reset scheme, which takes each of its targets as the first stage of a reset synchronizer. The flags feed their side's logic and are no such stage. An entry of their own (scheme ``other``, with its reason and the bench runs that check the flags) now takes those four crossings (8896468), and ``signoff run --only crossings`` on the same database passed 25 of 25 items (crossings-13). The configuration's change moves no figure of the layout.

Hand-off views handoff-6 (``make handoff HANDOFF_RUN=route-13``): ``handoff-check: 88 passed, 0 failed`` in 721 s. Its abstract places all 480 signal pins on the pin table's layer and box (``make handoff-pins``: 0 misses), and ``make handoff-pins-fails`` caught ``core_clk`` moved by one track in a copy of the table. The views read:

::

   mode        corner     setup      hold
   func_opt10  SS      13.79      2.51
   func_opt10  FF     179.00      2.82
   func_opt7   SS      13.79      2.51
   scan_shift  SS    1091.43      2.51

Hold at sign-off is thinner than the flow's own check read (+5.6 ps at SS and +7.9 ps at FF on ``eco_fix.spef``). The worst hold paths run from ``scan_in`` ports into the first flop of a chain (``scan_in[6]`` to ``u_regs.port_count[12]_reg/SI``, +2.8 ps at FF in ``func_opt10``), whose input delay counts from the mean clock arrival at the port registers, which sign-off computes and the flow's check approximates. Release 1.1's route-11 read +8.6 ps at FF.

Own checks own-13 (``make own-checks`` on the final database) passed the floorplan and cell checks, and the clock check missed one item:

::

   MISS clock_skew   func_opt10 slow core_clk: 14019 sinks, arrival 219.6 to 308.3 ps, skew 88.7 ps, limit 80 ps
                     (earliest u_buffer_manager.u_pair1.rd_side_reg/CLK)
   ok   clock_skew   func_opt10 fast core_clk: 14019 sinks, arrival 146.3 to 210.7 ps, skew 64.4 ps, limit 80 ps
   ok   insertion    func_opt10 slow core_clk: 308.3 ps at u_egress0.mem[1][49]_reg/CLK, limit 350 ps
   ok   insertion    func_opt10 slow lane_clk1: 382.6 ps at u_lane_tx1.word_data[19]_reg/CLK, limit 400 ps

A list of every ``core_clk`` sink's arrival at SS shows one flop early: ``u_buffer_manager.u_pair1.rd_side_reg`` at 219.6 ps, which the tree builder hung on the level-4 net ``clknet_4_2__leaf_net9679_regs`` beside eleven buffers instead of on a leaf. The next earliest sink arrives at 237.5 ps, which would leave 70.8 ps of skew. The requirements' 80 ps rule is therefore missed by 8.7 ps at SS, and stands in ``signoff/pending`` as the own row ``own_clock_skew``. A buffer ahead of the flop's clock pin would mend it, but it needs a new detailed route and sign-off run, which this release does not have. Setup and hold are met at every corner with that arrival. The own gate bound check reads the bench of the sign-off run and ran after it.

Netlist simulations of the final database, after the own checks in ``make signoff``:

- ``make scan-sim``: ``PASS scan_shift_tb: 32 chains, 101480 bits compared, 12 flops held 0 and 1``.
- ``make xprop-sim`` failed once, on its read of ``ID`` alone: ``FAIL ID read 0x49570208 with csr_err 0, expected 0x495701NN and 0``. The simulation still expected release 1.1's version 1, and release 1.3's ``ID`` reads version 2, as the interface specification gives. With the expectation at version 2 (commit after 8896468) it passed: ``PASS reset_x_tb: 6 control outputs known from 300.0 to 2200.0 ns``, ``ID`` 0x49570208. Its failing-input target was not run again.
- ``make switch-sim`` (switch-7) counted one error in each run beyond the pulse rule: its bench's ``ID`` read still expected release 1.1's version 1. With version 2 expected, every run passes its switch checks and misses only the pulse rule, as release 1.1 did:

::

   STRICT ss-A: 328172 phases under 1.3563365 ns less 1 fs, shortest 1.348337 ns, largest steady duty-cycle distortion 8.0 ps
   PASS switch_sim_tb ss-A: 4 switches, 212 probes, shortest pulse 1.3483 ns
   STRICT ff-A: 327752 phases under 1.3563365 ns less 1 fs, shortest 1.345337 ns, largest steady duty-cycle distortion 11.0 ps
   PASS switch_sim_tb ff-A: 4 switches, 212 probes, shortest pulse 1.3453 ns

  Runs B and C read the same at each corner, so 24 of 24 switches restart on their frame with the expected data. The shortest phase is at the lane mux outputs at SS and at the lane 0 flops at FF (route-11: 1.3473 and 1.3463 ns).

Second sign-off run signoff-full-8 (``signoff run --record -j 8`` at the commit with the FIFO flags' crossing entry, started at about 03:11 beside the netlist simulations) had passed lock, size, design, structure, lvs, equiv, placement, bench and rtl at the last commit, and was still building its coverage, mutant and gate-level models.
