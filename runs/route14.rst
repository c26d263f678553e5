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

Hold at the ports
-----------------

The first sign-off run on route-14, signoff-full-9 (``make signoff``, from about 08:54), passed lock, size, structure, design, crossings, lvs and equiv, and was stopped when the hand-off views written beside it (handoff-7, 88 of 88 read-back checks, 480 of 480 pins on the table) read a hold miss at SS in every mode:

::

   mode        corner     setup      hold  #set #hold
   func_opt10  SS      19.89     -0.40     0     1
   func_opt10  FF     183.13      3.01     0     0

   Startpoint: scan_in[11] (input port clocked by core_clk)
   Endpoint: u_regs.ctx_cont_len[26]_reg
     233.96 v input external delay
     268.96 v input9880/Y (BUFx2_ASAP7_75t_L)
     301.46 v u_regs.ctx_cont_len[26]_reg/SI (SDFHx1_ASAP7_75t_L)
     slack -0.40

Sign-off read route-13's hold as the views did (+2.5 ps), so it would have failed its slack check. The port delays count from the mean clock arrival at the port registers, which the constraints measure when they are read. The views and sign-off read the parasitics first, while the ECO stages' check reads the constraints first and read +5.2 ps on the same database. The new stage ``port_hold`` (flow/port_hold.tcl, a1ce2b3) reads each mode at SS and FF in sign-off's order and swaps cells that drive a path under 3 ps alone to slower threshold twins. On route-14 it made one swap in 442 s (``reports/port_hold.txt``):

::

   func_opt10 slow: input9880 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, slack -0.40 -> 11.72 ps
   ok   func_opt10 slow: worst hold 3.69 ps, worst setup 19.89 ps (19.89 before), 1 swaps
   ok   func_opt10 fast: worst hold 3.01 ps, worst setup 183.13 ps (183.13 before), 0 swaps

The stage's reading was seen on this one database, the bad input: it found the miss that the ECO's check had passed. Its failure on a miss that no swap mends has not been seen on an input.

Hand-off views handoff-8 (``make handoff HANDOFF_RUN=route-14`` at a1ce2b3, beside signoff-full-10): ``handoff-check: 88 passed, 0 failed`` in 833 s, and ``make handoff-pins`` found all 480 signal pins on the pin table's layer and box (0 misses). The views read:

::

   mode        corner     setup      hold
   func_opt10  SS      19.89      3.69
   func_opt10  FF     183.13      3.01
   func_opt7   SS      19.89      3.69
   scan_shift  SS    1094.42      3.69

The layout picture ``runs/layout_route14.png`` is of the final database (``flow/layout_picture.py``). The global route, and with it the congestion map of route-13, is unchanged.

Sign-off
--------

signoff-full-10 is ``make signoff`` at a1ce2b3 on route-14 with the port hold swap (``signoff run --record -j 15`` from 10:25 to 12:20, beside handoff-8 for its first 14 minutes), then the own checks and the netlist simulations:

::

   PASS  slack        66 of 66 items passed, 3806 s
   PASS  ir           2 of 2 items passed, 4911 s
   PASS  gatesim      24 of 24 items passed, 6890 s
   SIGNOFF PASS meldorf_iwf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 4 passed, 0 failed
   PASS scan_shift_tb: 32 chains, 101480 bits compared, 12 flops held 0 and 1
   PASS reset_x_tb: 6 control outputs known from 300.0 to 2200.0 ns
   STRICT ff-A: 327752 phases under 1.3563365 ns less 1 fs, shortest 1.346337 ns, largest steady duty-cycle distortion 10.0 ps
   == signoff: switch-sim failed
   make signoff: a check failed

``make signoff`` exits non-zero only on the listed pulse rule: every switchover run passed its switch checks, with 1.3473 ns at SS and 1.3463 ns at FF as in switch-8. Its record wrote ``runs/signoff.csv``: setup +19.9 ps at SS, hold +3.7 ps at SS and +3.0 ps at FF, 43.51 mW, IR 2.41%, clock slew at TT 53.9 ps, port skew 32.4 ps, wire 700,817 um. The ``--release`` run was not made on route-14, so release 1.3 is not declared. The IR sweep of the feed points was not run on route-14.
