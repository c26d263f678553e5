Release 1.1 run: route-11
=========================

Run route-11 is the second full run of the release 1.1 candidate, one ``make signoff`` from an empty build folder on a fresh clone of the candidate's branch, with ``build/`` linked to an empty cache folder, on 8 threads for the flow and 14 for the sign-off run. It started at 23:44 at commit 8a69a3a. Against route-10 it changes three things, each from what route-10 showed (runs/route10.rst):

* The ``core_clk`` tree's clock gates are swapped to SLVT with its buffers (``CTS_CORE_TREE_GATES``), 1,410 cells in all, because route-10's skew rose to 77.6 ps with the buffers alone.
* The ``lane_duty`` stage keeps the 26 inverter pairs and drops the size search (``LANE_DUTY_SEARCH`` 0), because the search, made at SS, left 8.4 ps at FF.
* The ECO starts with a clock slew step at the typical corner, which holds every register clock pin under 54 ps by an SLVT twin or a larger driver, because route-10 left three pins at 61 ps against sign-off's 60 ps.

The stages up to the ECO's slew swaps ran once, uninterrupted, in 3 h 34 min. The ECO's check then found one hold miss: a scan input, ``scan_in[3]`` to ``u_buffer_manager.u_pool_write.wr_data[57]_reg/SI``, 24.1 ps short at FF and 4.1 ps at SS, and four ``D`` pins in the same unit up to 2.5 ps short at FF. The flop is clocked behind ``clkbuf_leaf_1_net8372``, one of the two leaf buffers that the clock slew step had made BUFx24. The step removes the routing of every net whose pins it changes, so the ECO's hold steps timed that leaf's nets without wires and saw its flops' clock too early. The run's ``make signoff`` was stopped at the start of its sign-off run, and a new stage ``eco_fix`` (``flow/eco_fix.tcl``, committed as b14c3c0) was added after the slew swaps: hold repair on the extracted routing, one mode a session at FF, then routing of the new cells with their neighbours' nets cleared. ``make signoff`` was started again in the same clone at b14c3c0 at 02:25. Every stage up to ``eco_swap`` reported ``up to date`` by its content hash, and ``eco_fix``, ``finish`` and ``gds`` ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-11
     - route-10
   * - synthesis, floorplan, grid, scan replacement
     - 2 min 41 s
     - 2 min 37 s
   * - global placement, scan stitch, placement
     - 13 min 19 s
     - 12 min 39 s
   * - clock trees, scan reorder, lane clock cells, setup repair, hold repair
     - 7 min 38 s (``lane_duty`` 41 s)
     - 12 min 40 s (``lane_duty`` 5 min 41 s)
   * - global route with repair
     - 8 min 32 s
     - 8 min 56 s
   * - detailed route
     - 52 min 49 s
     - 50 min 24 s
   * - ECO with clock slew step and full reroute
     - 67 min 9 s
     - 62 min 20 s
   * - slew swaps
     - 1 min 51 s
     - (with finish)
   * - ECO hold fix (new)
     - 90 min 28 s (two routings, below)
     - \-
   * - finish, GDS
     - 3 min 6 s
     - (4 min 49 s with the slew swaps)
   * - flow in all
     - 4 h 7 min (2 h 34 min to the slew swaps)
     - 2 h 34 min

The ``lane_duty`` stage made the same 26 buffers inverter pairs as in route-10 and searched nothing. The tree stage swapped 1,410 cells of the ``core_clk`` tree to SLVT (359 buffers and 1,051 clock gates, 9 cells already SLVT). Global route used 23.97% of the resources with no overflow, with setup +9.2 ps and hold -17.8 ps on estimated wires (route-10: +10.5 and -16.2). Detailed routing left 24,984, 2,838, 1,799, 55, 2, 1, 1 and 0 violations after iterations 0 to 7, with a peak of 31.3 GB.

The ECO's clock slew step read 17,761 register and clock gate clock pins at TT in ``func_opt10``, worst 60.5 ps, and changed three drivers:

::

   Register clock pins over 54 ps at the typical corner in func_opt10 (flow/eco.tcl), worst 60.5 ps of 17761 pins
   u_egress0._2713__4                       ICGx5_ASAP7_75t_SL       -> ICGx5p33DC_ASAP7_75t_SL  55.6 -> 52.5 ps
   clkbuf_leaf_2_net8372                    BUFx12_ASAP7_75t_SL      -> BUFx24_ASAP7_75t_SL      58.5 -> 54.3 ps
   clkbuf_leaf_1_net8372                    BUFx12_ASAP7_75t_SL      -> BUFx24_ASAP7_75t_SL      60.6 -> 55.9 ps
   after: worst 55.9 ps, 3 pins over 54 ps (placement and routing follow)

No driver on the lane clock paths was changed. The ECO then resized or inserted 142 cells against slew and setup, and inserted 224 hold buffers in ``func_opt10``, 26 in ``func_opt7`` and 1 in ``scan_shift`` (route-10: 104, 18 and none), and its full reroute ended with no violation. Its check read setup +25.1 ps at SS but hold -24.1 ps at FF and -4.1 ps at SS in every mode, at the scan input named above. A reading of the leaf at TT and SS on the ECO's extracted database (run leaf-11) showed that the BUFx24 itself brought its flops' clock 1.5 ps earlier at TT and 4.1 ps earlier at SS than a BUFx12 would: the miss came from the hold steps timing the leaf's nets without wires, not from the larger buffer.

The ECO hold fix stage repaired hold on the ECO's extracted routing: 41 buffers in ``func_opt10``, 9 in ``func_opt7`` and none in ``scan_shift``, each mode left at +8.1 ps on its session's timing. Routing them with their neighbours' nets cleared (656 nets) went 1,365, 421 violations in two iterations and then stopped on DRT-1231 at ``u_ingress1.mem[12][53]_reg/SI``, a pin without an access point, after 31 min. The stage's second attempt routed every signal net again from the global route's guides: 25,385, 2,750, 1,701, 33 and 0 violations in 49 min (peak 31.2 GB). Its check of the extracted result:

::

   ok   setup                  func_opt10 slow worst 17.6 ps
   ok   hold                   func_opt10 slow worst 17.9 ps
   ok   setup                  func_opt10 fast worst 172.2 ps
   ok   hold                   func_opt10 fast worst 8.6 ps
   ok   setup                  scan_shift slow worst 1044.3 ps
   ok   hold                   scan_shift fast worst 8.6 ps
   every mode meets setup, hold and slew at both corners

``func_opt7`` read the same as ``func_opt10``. The final database holds 87,378 cells before fill (1,826 SLVT).

Sign-off
--------

signoff-full-6 is the sign-off run inside route-11's second ``make signoff`` (``signoff run signoff/meldorf_iwf.toml --record -j 14``), from 03:58 to 04:34, beside run handoff-5 and the lane clock traces, with the lock folder beside the clone. It wrote its figures to ``runs/signoff.csv``, which the candidate's branch took.

::

   PASS  slack        66 of 66 items passed, 1368 s
   PASS  ir           2 of 2 items passed, 1764 s
   PASS  clocks       78 of 78 items passed, 2123 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS meldorf_iwf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first sign-off run of route-11's layout, started by the first ``make signoff`` before the hold miss was known, was stopped within its first checks. Its clone had no lock folder beside it, so its lock check read ``N/A``; the folder was put in place before signoff-full-6, whose lock check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11 (signoff-full-6)
     - route-10 (signoff-full-5)
     - route-9 (signoff-full-4)
   * - setup, SS, functional modes
     - +17.6 ps
     - +8.1 ps
     - +17.4 ps
   * - hold, FF, every mode
     - +8.6 ps
     - +6.2 ps
     - +6.8 ps
   * - core_clk port skew, SS (window 45.2 ps)
     - 24.8 ps
     - 37.8 ps
     - 28.7 ps
   * - clock slew at register clock pins, TT (limit 60 ps)
     - 46.9 ps
     - 61 ps, 3 pins over
     - 53 ps
   * - slew, SS (limit 0.32 ns)
     - 0.3095 ns
     - \-
     - 0.2955 ns
   * - static IR drop, the block's own feed rows
     - 1.84% VDD, 1.77% VSS
     - 1.82% VDD, 1.75% VSS
     - 1.82% VDD, 1.78% VSS
   * - power on the workload, TT
     - 42.25 mW (clock network 8.12 mW, leakage 1.17 mW)
     - 41.76 mW (7.62 mW, 1.13 mW)
     - 40.98 mW (6.84 mW, 1.13 mW)
   * - placed cells, SLVT
     - 79,547, 1,826 SLVT (2.30%)
     - 79,397, 870 SLVT (1.10%)
     - 79,525, 995 SLVT (1.25%)
   * - router violations, drc
     - 0, pass
     - 0, pass
     - 0, pass

The worst register clock pin at TT is now ``u_egress1.mem[4][47]_reg/CLK`` at 46.9 ps. The two leaves that the ECO's clock slew step left at 55.9 and 54.3 ps on the detailed route's extraction read less after the ECO's and the hold fix's routings; how much of the 14 ps gained against route-10 came from the SLVT gates, the larger drivers or the new routing was not separated. The clock network draws 0.49 mW more than route-10's, the price of the SLVT gates, and leakage 0.04 mW more.

Lane clock distortion
---------------------

Run trace-3 read the lane clocks on route-11's extracted database without derates (``make trace-clock``, ``TRACE_DERATE=0``, late arrivals at SS and early ones at FF). The spread is the fall latency less the rise latency; a negative spread shortens the high phase instead of the low one.

.. list-table::
   :header-rows: 1

   * - Pins
     - route-11, SS
     - route-11, FF
     - route-10 (trace-2), SS and FF
     - route-9 (trace-1), SS and FF
   * - lane 0 flops (105)
     - -10.3 to -7.5 ps
     - 6.6 to 8.5 ps
     - up to 1.8 and 8.4 ps
     - up to 28.5 and 6.5 ps
   * - lane 1 flops (105)
     - -7.6 to -6.5 ps
     - 5.8 to 6.7 ps
     - up to 3.3 and 7.1 ps
     - up to 32.6 and 6.8 ps
   * - mux outputs, lane 0 and lane 1
     - 2.2 and 2.1 ps
     - 4.1 and 4.8 ps
     - 10.6 ps at lane 1, SS
     - 22.1 and 5.3 ps (largest)

At SS the pairs now overshoot. The ``cpri_clk_10`` pairs and the mux leave +2.1 ps at the mux output, and the lane tree's three pairs take it to -7.5 ps at lane 1's latest flop: each INVx6 that drives a tree level falls faster than it rises at its load there (lane 1's first level: 31.2 ps rising, 23.3 ps falling). At FF the same pairs add 2 to 4 ps in the other sense. On route-9's copy the same pairs had read 3.6 ps at SS and 3.9 ps at FF (duty-1), and here, on route-11's own placement and tree, they read 10.3 and 8.5 ps: the pairs were sized on route-9's loads, and the lane trees of route-11 have other loads. The largest size over both corners, 10.3 ps, is no better than route-10's 10.6 ps.

Own checks
----------

``make own-checks`` inside ``make signoff`` (own-11): 4 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Clock, SS, ``func_opt10``
     - route-11
     - route-10
     - route-9
   * - core_clk insertion (limit 350 ps)
     - 300.6 ps
     - 321.7 ps
     - 348.3 ps
   * - core_clk skew (limit 80 ps)
     - 56.9 ps
     - 77.6 ps
     - 69.4 ps
   * - core_clk at FF, insertion and skew
     - 213.5 ps, 54.9 ps
     - 224.0 ps, 64.2 ps
     - 223.1 ps, 50.9 ps
   * - lane clocks, insertion and skew (limit 400 ps)
     - 361.3 and 362.5 ps, 25.1 and 20.0 ps
     - 333.7 and 331.9 ps, 20.6 and 15.5 ps
     - 261.9 and 286.5 ps, 10.0 and 12.9 ps

With the gates swapped too, ``core_clk`` has 49.4 ps of insertion margin and 23.1 ps of skew margin at SS, as clock-vt-1 had read on route-9's copy (299.4 and 56.8 ps). The lane clocks are 75 to 100 ps later than route-9's, each buffer on their paths now being two inverters, and keep 37.5 ps under their 400 ps limit; their worst tree slew at SS is 180.4 ps at a pair's input (limit 320 ps). The cell check counts 79,547 placed cells and 1,826 SLVT (2.30%), and the scan check 16,633 flops on 32 chains.

Switchover and netlist simulations
----------------------------------

scan-sim (32 chains, 102,119 bits) and xprop-sim passed. Run switch-6 is ``make switch-sim`` inside ``make signoff``, at SS and FF, runs A, B and C. Every run ends in ``PASS switch_sim_tb``, with 24 of 24 switches restarting on the expected frame and no data error (at FF run B, switch 3 again leaves frame 18 in the old option and restarts at frame 20, as the testbench allows). The target fails on the ``STRICT`` lines alone:

::

   [2500.487 ns] ss-A: steady option 10, largest duty-cycle distortion 9.0 ps at u_lane_mux1.u_test_mux/Y (mux output) (shortest phase 1.3473 ns)
   [2500.487 ns] ff-A: steady option 10, largest duty-cycle distortion 10.0 ps at u_lane_tx0.word_bf_start_reg/CLK (SDFHx1_ASAP7_75t_L) (shortest phase 1.3463 ns)
   STRICT ss-A: 287851 phases under 1.3560 ns, shortest 1.3473 ns, largest steady duty-cycle distortion 9.0 ps
   STRICT ff-A: 327752 phases under 1.3560 ns, shortest 1.3463 ns, largest steady duty-cycle distortion 10.0 ps

These lines are as switch-6 printed them, and its check compared against 1.3560 ns. The check now compares against half the option-10 period, 1.3563365 ns, less one 1 fs time step of the simulator (Option switchover simulation, Pulse width and duty-cycle distortion). Both shortest phases miss that limit too, so the verdict stands.

Against route-10 the shortest phase gained 1 ps at SS and nothing at FF. The simulation reads 9.0 ps at the lane 1 mux output at SS, where trace-3 reads 2.1 ps, and 10.0 ps at the lane 0 flops at FF, where trace-3 reads at most 8.5 ps; the difference between the two readings has not been traced. ``make signoff`` therefore ended ``make signoff: a check failed``, on ``switch-sim`` alone, after 2 h 29 min for its second invocation.

Hand-off
--------

handoff-5 ran ``make handoff HANDOFF_RUN=route-11`` in route-11's clone beside signoff-full-6: ``handoff-check: 88 passed, 0 failed`` in 8 min 14 s. The views read setup +17.62 ps at SS, hold +20.19 ps at SS and +8.57 ps at FF in every mode. Every one of the abstract's 482 pins has the layer and shape that it had in release 1.0's handoff-3.

Next
----

* The clock slew step removes the routing of the nets it changes, so the ECO's hold steps time those nets without wires. The hold fix stage mends the result, but at the cost of a second routing: its neighbourhood routing stopped on DRT-1231 and the full reroute took 49 min. Timing the changed nets on estimated wires in the hold steps, or routing the step's changes before them, would make the stage unnecessary.
* ``flow/eco_fix.tcl`` repeats the ECO's routing part, since ``flow/eco.tcl`` could not change within this run without making the ECO stage run again.
* The lane pairs need sizing for both corners on the block's own trees.
