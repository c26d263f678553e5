Release 1.3 layout with the clock ECO (route-14)
================================================

Run route-14 takes route-13's hold-fixed database (``eco_fix``) through the clock ECO stage, ``eco_clock`` (flow/eco_clock.tcl), and then fill and GDS. Every stage up to ``eco_fix`` reported ``up to date`` in ``make gds`` at f2e4294, since the content hashes of its inputs equal route-13's (runs/release.rst lists them). The stage mends two things that route-13 left: the ``core_clk`` skew at SS, 88.7 ps against the requirements' 80 ps, and the shortest lane clock phase at FF, 1.3453 ns against release 1.1's listed 1.3463 ns.

Cause and fix
-------------

Skew. A list of every ``core_clk`` sink's arrival on route-13 (own-13) showed one flop early, ``u_buffer_manager.u_pair1.rd_side_reg`` at 219.6 ps at SS, against 237.5 ps for the next earliest of 14,019 sinks. The tree builder had hung it on the level-4 net ``clknet_4_2__leaf_net9679_regs`` beside the net's nine leaf and macro buffers, 31 um below the nearest of them. A scan of route-13's final database for clock nets that drive both a register clock pin and a tree cell with a load found that net alone. The stage moves such a register to the nearest leaf net of flops below its net, never through a clock gate and never onto a macro's own buffer, and stops if any is left. On route-13's database it read:

::

   == eco_clock: register u_buffer_manager.u_pair1.rd_side_reg moved from clknet_4_2__leaf_net9679_regs to leaf net clknet_leaf_10_net9679_regs, 35.5 um from its driver
   == eco_clock: 1 registers moved to leaf nets, 33 lane clock inverters swapped

Its first trial took the macro buffer ``clkbuf_macro_3`` as the nearest leaf, 33.9 um away, so the search now leaves macro buffers out. Before the move the flop had 468 ps of setup slack from it and 88 ps of hold slack into it at SS (``u_buffer_manager.u_pair1.rd_data[0]_reg`` and its ``SI``), against the 33 ps by which the move delays it.

Lane clock phase. The lane flops at FF read their low phase short, because each inverter pair of the lane trees, INVx13 then INVx6 from the lane clock stage, adds to the mux output's distortion there. The pair's first inverter drives one inverter and rises about 5 ps slower than it falls at both corners, while the leaf inverter's rise and fall differ by 6 ps at SS but under 2 ps at FF. Threshold twins share a footprint, so the wires stand. Run lane-vt-1 (``make lane-vt-trial`` on route-13's final database, ``flow/trials/lane_vt.tcl``) timed the 81 mixes of LVT, SLVT and RVT over the four inverters of a lane path below the mux, with the mux outputs' spread taken from switch-7 (8 ps at SS on both lanes, 7 and 9 ps at FF). The first lines of its ranking, in ps:

::

   lane 0: mix (root pair, leaf pair), shortest phase at SS and FF in ps, mean delay at SS
     R SL R L      ss  1348.1  ff  1347.8  delay   89.9
     L SL R L      ss  1348.3  ff  1347.3  delay   84.6
     L SL R SL     ss  1348.3  ff  1347.3  delay   81.1
     L L L L       ss  1348.3  ff  1345.2  delay   85.2  (all LVT)
   lane 1: mix (root pair, leaf pair), shortest phase at SS and FF in ps, mean delay at SS
     R SL R SL     ss  1347.5  ff  1347.3  delay   93.0
     L SL R SL     ss  1348.3  ff  1346.8  delay   87.8
     L L L L       ss  1348.3  ff  1345.5  delay   93.2  (all LVT)

The mixes that rank first at FF lose at SS, where the mux outputs bound the phase at 1348.3 ps. L SL R SL is the best at FF on both lanes among the mixes that keep SS there. The static model reads about 1 ps away from the simulation, so the 33 swaps were simulated on route-13's final database and parasitics alone, before the layout took them (``make switch-sim`` with ``NETLIST`` of the swapped copy):

.. list-table::
   :header-rows: 1

   * - Shortest phase in steady option-10 running
     - route-13 (switch-7)
     - route-13 with the swaps (lane-vt-1)
   * - SS
     - 1.3483 ns, lane mux outputs
     - 1.3473 ns, high phase at the lane flops
   * - FF, lane 0
     - 1.3453 ns
     - 1.3473 ns
   * - FF, lane 1
     - 1.3453 ns
     - 1.3463 ns

Both corners then read release 1.1's figures (switch-6: 1.3473 ns at SS and 1.3463 ns at FF), and every switch of the six runs restarted on its frame with the expected data.

Routing
-------

The first start routed only the two changed clock nets on route-13's database. Its router read 486 violations after the first iteration (19 min) and 459 at 30% of the second, the course of route-13's hold fix routing of its neighbourhood, which stopped on DRT-1231 as its third iteration began, and of reroute-1, which stopped so with nothing changed (runs/route12.rst). That start was stopped, and the stage now follows the ECO stages' ``ECO_ROUTE_CLEAR``: every signal net is routed again from the guides (948a17e).

The routing from the guides ended with no violation after iterations that left 17,317, 2,319, 1,284, 16, 5, 5 and 0, in 78 min on 8 threads (32.1 GB peak). The stage, with its edit session, extraction and timing, took 5,240 s, ``finish`` 261 s and ``gds`` 25 s. Its check on the extracted routing (``reports/eco_timing.txt``; ``func_opt7`` read as ``func_opt10``, and every slew line passed):

::

   ok   setup                  func_opt10 slow worst 19.9 ps
   ok   hold                   func_opt10 slow worst 5.2 ps
   ok   setup                  func_opt10 fast worst 196.7 ps
   ok   hold                   func_opt10 fast worst 7.8 ps
   ok   setup                  scan_shift slow worst 1094.4 ps
   ok   hold                   scan_shift fast worst 7.8 ps
   == eco_clock: every mode meets setup, hold and slew at both corners

Against route-13's hold fix (+13.8 ps setup, +5.6 ps hold at SS and +7.9 ps at FF) the second routing from the same guides gained 6.1 ps of setup and lost 0.4 ps of hold at SS. The moved flop now reads its clock at 252.3 ps at SS without derates (219.6 ps before), with 437.9 ps of setup slack from it and 59.9 ps (``SI``) and 94.9 ps (``D``) of hold slack into it.

Results
-------

Own clock check (``make own-clocks`` on the final database, every mode at SS and FF): 144 items, no miss.

::

   ok   clock_skew   func_opt10 slow core_clk: 14019 sinks, arrival 239.3 to 306.7 ps, skew 67.3 ps, limit 80 ps
                     (earliest u_servo.port_seconds[6]_reg/CLK)
   ok   insertion    func_opt10 slow core_clk: 306.7 ps at u_egress0.mem[6][65]_reg/CLK, limit 350 ps
   ok   clock_skew   func_opt10 fast core_clk: 14019 sinks, arrival 157.5 to 209.1 ps, skew 51.6 ps, limit 80 ps
   ok   insertion    func_opt10 slow lane_clk1: 377.8 ps at u_lane_tx1.word_data[4]_reg/CLK, limit 400 ps

Switchover simulation (switch-8, ``make switch-sim`` on the final netlist): 24 of 24 switches restarted on their frame with the expected data, and only the pulse rule is missed, at release 1.1's figures:

::

   STRICT ss-A: 328172 phases under 1.3563365 ns less 1 fs, shortest 1.347337 ns, largest steady duty-cycle distortion 9.0 ps
   PASS switch_sim_tb ss-A: 4 switches, 212 probes, shortest pulse 1.3473 ns
   STRICT ff-A: 327752 phases under 1.3563365 ns less 1 fs, shortest 1.346337 ns, largest steady duty-cycle distortion 10.0 ps
   PASS switch_sim_tb ff-A: 4 switches, 212 probes, shortest pulse 1.3463 ns

Runs B and C read the same at each corner. The second routing moved the SS minimum from the lane flops (lane-vt-1) back to the lane 1 mux output, still 1.3473 ns, and at FF lane 0 reads 1.3473 ns and lane 1 1.3463 ns at its flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
     - Requirement or listed figure
   * - ``core_clk`` skew, SS
     - 88.7 ps
     - 67.3 ps
     - 80 ps
   * - ``core_clk`` skew, FF
     - 64.4 ps
     - 51.6 ps
     - 80 ps
   * - ``core_clk`` insertion, SS
     - 308.3 ps
     - 306.7 ps
     - 350 ps
   * - Lane clock insertion, SS
     - 382.6 ps
     - 377.8 ps
     - 400 ps
   * - Shortest lane clock phase, SS
     - 1.3483 ns
     - 1.3473 ns
     - 1.3473 ns (release 1.1)
   * - Shortest lane clock phase, FF
     - 1.3453 ns
     - 1.3463 ns
     - 1.3463 ns (release 1.1)
   * - Worst setup, flow check at SS
     - +13.8 ps
     - +19.9 ps
     - met
   * - Worst hold, flow check at SS and FF
     - +5.6 and +7.9 ps
     - +5.2 and +7.8 ps
     - met

The layout picture ``runs/layout_route14.png`` is of the final database (``flow/layout_picture.py``). The global route, and with it the congestion map of route-13, is unchanged.
