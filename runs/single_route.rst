One detailed route: trials for release 1.2
==========================================

Release 1.1's flow routes the block three times: the detailed route, the ECO's full reroute, and the ECO hold fix stage's reroute. The changes below let the flow route the block once. Each was judged on the stages of release 1.1 rebuilt in this session (run base-12) before the full run, which has not been made yet.

Release 1.1 rebuilt to the detailed route (base-12)
---------------------------------------------------

Run base-12 is ``make detailed_route`` on a fresh clone of ecde539 (release 1.1's flow), with ``build/`` linked to an empty cache folder, on 8 threads, from 11:40 to 13:17 with nothing else running until the clock tree stage. Every stage hash from ``synth`` to ``detailed_route`` equals the one that runs/release.rst lists for release 1.1, and the global route (setup +9.2 ps, hold -17.8 ps on estimated wires) and the detailed route's violation counts (24,984 and 2,838 after the first two iterations) are route-11's. Its databases therefore stand for route-11's below.

.. list-table::
   :header-rows: 1

   * - Stage
     - base-12
     - route-11
   * - synthesis, floorplan, grid, scan replacement
     - 2 min 57 s
     - 2 min 41 s
   * - global placement, scan stitch, placement
     - 18 min 12 s
     - 13 min 19 s
   * - clock trees, scan reorder, lane clock cells, setup repair, hold repair
     - 9 min 45 s
     - 7 min 38 s
   * - global route with repair
     - 9 min 52 s
     - 8 min 32 s
   * - detailed route
     - 56 min 51 s
     - 52 min 49 s

Estimates against extraction (est-1)
------------------------------------

``flow/trials/estimates.tcl`` lists, for one database and one source of parasitics, either the worst clock pin slew of every register and clock gate clock pin at TT in ``func_opt10``, by driver, or the worst hold path of every endpoint under 100 ps at FF in one mode, by class (scan shift, flop to flop, from or to a port, into or out of a macro). ``flow/trials/compare_estimates.py`` joins two lists. Run est-1 read base-12's databases, the extraction made with the flow's rules (``extract_parasitics`` on ``detailed_route.odb``).

Clock pins. The placement estimate after the lane clock stage (``lane_duty.odb``, the same as after the tree stage but for the lane paths) against the extraction of the detailed route, by driver (1,652 drivers):

::

   1652 drivers in both, extraction minus estimate: largest 17.8 ps, 99th percentile 7.6, median 0.7, smallest -7.5
   worst extracted pin: 60.5 ps behind clkbuf_leaf_1_net8372 (BUFx12_ASAP7_75t_SL, 12 pins), estimate 47.0 ps
   largest differences:
     u_egress0._2713__4                           ICGx5_ASAP7_75t_SL        19 pins   37.9 ->  55.6 ps  (+17.8)
     clkbuf_leaf_66_net8372                       BUFx12_ASAP7_75t_SL       12 pins   39.5 ->  53.2 ps  (+13.8)
     clkbuf_leaf_1_net8372                        BUFx12_ASAP7_75t_SL       12 pins   47.0 ->  60.5 ps  (+13.5)

The placement estimate of the routed database reads within 0.4 ps of the one after the lane clock stage, so the difference is the estimate's and not a later stage's. The three drivers that route-11's ECO swapped are among the highest: ``clkbuf_leaf_1`` 60.5 ps, ``clkbuf_leaf_2`` 58.5 ps (estimate 61.4), ``u_egress0._2713__4`` 55.6 ps. Twelve drivers read over 42 ps on the estimate, every one a leaf buffer; the highest spread their flops across a macro and its channel (``clkbuf_leaf_2``: 11 flops from x 3.5 to 28.5 um, across the macro at 9.6 to 26.3 um).

Hold. The global route's estimate (``estimate_parasitics -global_routing`` on ``global_route.odb``) against the extraction of the detailed route, at FF, for the endpoints within 20 ps of a miss on the extraction. The three modes list the same flop and macro endpoints, since the scan input arcs of the flops are timed in every mode, and differ only in the port class, which in ``scan_shift`` holds the reset inputs:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Estimate minus extraction: largest
     - 99th percentile
     - median
   * - scan shift
     - 9,249
     - 8.0 ps
     - 2.6 ps
     - 0.7 ps
   * - flop to flop
     - 834
     - 9.1 ps
     - 7.6 ps
     - 1.2 ps
   * - from an input port (``scan_shift``; 20 endpoints and 6.8 ps in the functional modes)
     - 90
     - 12.1 ps
     - 12.1 ps
     - 4.2 ps
   * - into a macro
     - 137
     - 16.0 ps
     - 10.6 ps
     - 7.8 ps

The global route read 14 endpoints under 0 and the extraction 3: ``scan_in[3]`` to ``u_pool_write.wr_data[57]_reg/SI`` (-19.1 ps estimated, -16.1 ps extracted, the endpoint that route-11's ECO hold fix stage was added for), ``u_pair0.u_bank0.u_macro/addr_in[3]`` (-9.0 ps extracted) and ``u_pool_write.wr_data[100]_reg/D`` (-0.2 ps). release 1.1's flow repairs hold only on the placement estimate after the tree, so the global route's misses reach the ECO.

The candidate at global route (trial-12)
----------------------------------------

Run trial-12 ran the candidate flow in a clone of the working tree, on a copy of base-12's build folder, so that every stage up to ``place`` was kept by its hash: ``make detailed_route``, then ``make eco_swap``, on 8 threads. The candidate differs from release 1.1 in three places up to the detailed route:

* a ``clock_slew`` stage after the lane clock stage (``flow/clock_slew.tcl``), at a target of 42 ps at TT on the placement estimate (``CTS_CLOCK_SLEW_PS``),
* three hold sessions at the end of the global route stage, one a mode at FF on the global route's wires, with 13 ps for flop endpoints, 16 ps behind input ports and 19 ps at macro inputs (``HOLD_ROUTE_MARGIN_PS``),
* an ECO without the clock slew step, which removes only the changed nets' wires and routes them.

The ``clock_slew`` stage changed the 12 leaf buffers that read over 42 ps, split six of them seven times, and took four rounds, because legalizing moved some drivers off the pins they were put on and raised their pins again (the largest move of any cell in a round was 25 um). It took 100 s:

::

   Register clock pins over 42 ps at TT in func_opt10 on the placement estimate, worst 61.3 ps of 17761 pins
   round 1 clkbuf_leaf_2_net8372                    BUFx12_ASAP7_75t_SL      -> BUFx24_ASAP7_75t_SL      61.4 -> 54.3 ps, split in two: BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL 27.5 ps and BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL 25.6 ps
   round 1 clkbuf_leaf_30_net8372                   BUFx12_ASAP7_75t_SL      -> BUFx24_ASAP7_75t_SL      53.5 -> 46.2 ps, split in two: BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL 15.7 ps and BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL 40.1 ps
   round 1 clkbuf_leaf_1_net8372                    BUFx12_ASAP7_75t_SL      -> BUFx16f_ASAP7_75t_SL     45.5 -> 40.5 ps
   round 2 clkbuf_leaf_2_net8372                    BUFx12_ASAP7_75t_SL      -> BUFx24_ASAP7_75t_SL      47.9 -> 43.9 ps, split in two: BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL 18.8 ps and BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL 18.4 ps
   round 4 clkbuf_leaf_1_net8372                    BUFx16f_ASAP7_75t_SL     -> BUFx24_ASAP7_75t_L       42.4 -> 40.3 ps
   after: worst 42.1 ps, 1 pins over 42 ps, 19 drivers changed

Three earlier versions of the stage ran first, in the same clone. The first placed each driver at its pins' centre and legalized with every other cell locked; it stopped in its second round on a split copy's name taken twice. The second, at a target of 52 ps before est-1's margin was known, unlocked the other cells and ran to the global route: worst 52.0 ps after two rounds, setup +0.5 ps at the global route, and 109 hold buffers at an 8 ps margin. The third, at 42 ps, split at the median and placed drivers at the centre; the centre of a leaf across a macro lies on the macro, the legalizer moved such drivers by up to 40 um, and it ended at 49.7 ps with nine pins over the target, so it was stopped. The stage now splits at the widest gap between a leaf's pins and puts each driver on the pin nearest its half's centre.

At the global route, after setup repair, the candidate read setup +6.9 ps and hold -12.6 ps on the global route's wires (base-12: +9.2 and -17.8 ps, with no hold repair after). The hold sessions then inserted 119 buffers in ``scan_shift``, 6 in ``func_opt10`` and none in ``func_opt7``, 125 in all, each leaving its mode at its margins. The stage's log:

::

   == hold: 8 macro clock pins take 14.0 ps of hold uncertainty
   == hold: 3 clock pins behind input port paths under 16 ps take 11.0 ps of hold uncertainty
   == hold: scan_shift: worst hold -18.6 ps before repair
   == hold: scan_shift: 119 hold buffers inserted
   == hold: func_opt10: worst hold 12.7 ps before repair
   == hold: func_opt10: 6 hold buffers inserted
   == hold: func_opt7: 0 hold buffers inserted

Global route used 23.92% of the resources with no overflow. Stage times: ``clock_slew`` 100 s, setup repair after the tree 217 s, hold repair after the tree 241 s, global route with its repair and the three hold sessions 737 s (base-12: 592 s without the sessions).

Slew margin at the global route (trial-12b). route-11's ECO found 88 nets over 80% of the slew limit on the extracted detailed route and buffered 67 of them (106 buffers), each a change to route after the detailed route. The global route stage's ``repair_design`` had no margin. Run trial-12b ran the candidate's global route stage again by hand on trial-12's tree (``cts.odb``), on 4 threads, with ``repair_design -slew_margin 20`` (``ROUTE_SLEW_MARGIN_PCT``): it found 138 slew violations at that margin, resized 50 cells and inserted 286 buffers, and ended at setup +9.8 ps; its hold sessions inserted 128, 6 and 0 buffers. Its global route differs from trial-12's from the first iteration on (-100.1 ps against -42.0 ps before repair), because the thread count was not the flow's. trial-12b was not routed; trial-12's detailed route and ECO ran without the margin.

The ECO on release 1.1's detailed route (eco-trial-1)
-----------------------------------------------------

Run eco-trial-1 ran the candidate's ``make eco_swap`` with ``ECO_INPUT`` on a copy of base-12's detailed route, that is on route-11's detailed route, without the clock slew step. It read the same 27 slew violators as route-11's ECO, and changed:

.. list-table::
   :header-rows: 1

   * - Step
     - eco-trial-1
     - route-11's ECO
   * - slew and setup repair, every mode at SS
     - 142 cells (106 buffers, 36 resized), 249 nets cleared, 245 s
     - 142 cells
   * - hold, ``func_opt10`` at FF
     - 61 buffers, 130 s
     - 224 buffers
   * - hold, ``func_opt7`` at FF
     - 8 buffers, 129 s
     - 26 buffers
   * - hold, ``scan_shift`` at FF
     - 1 buffer, 137 s
     - 1 buffer
   * - ECO hold fix stage
     - none
     - 50 buffers

Without the clock slew step, whose changed leaves the hold steps timed without wires, the ECO needed 70 hold buffers where route-11's needed 301. The routing of the changed nets then swept the whole die as every detailed route iteration does: iteration 0 took 16 min and left 1,731 violations, iteration 1 took 15 min and left 499, at up to 32 GB. No pin was found without an access point in those two iterations. In iteration 2 the routing was killed by the kernel for lack of memory, 32 min in, because trial-12's detailed route had started beside it (a guard meant to hold that route back stopped its shell, not the router). The ECO stage therefore failed, reporting that the routing ended without DRT-1231, and was not run again. Its first two iterations alone took 31 min, against 52 min for the whole of route-11's full reroute, so routing only the changed nets saves little in this router. The saving of release 1.2 comes from the ECO hold fix stage, which goes with its routings, and from fewer changes after the detailed route.

The clock slew stage at 39 ps (slew-stage-1)
--------------------------------------------

trial-12's extraction (below) read a 19-flop gate copy that the stage had not touched 20.5 ps above its estimate, more than est-1's 17.8 ps, so the target came down to 60 - 20.5 = 39 ps. Run slew-stage-1 ran the changed stage by hand, on 4 threads, on a copy of trial-12's ``lane_duty.odb``, three times. At 39 ps with the stage of trial-12 it ended at 40.9 ps with five pins over after four rounds, and the legalizer moved cells by up to 25 um in the first two rounds: a leaf driver that had joined a macro channel's region was pulled back into it after the stage had put it on a pin outside. With each moved driver taken out of its region before placing, the moves fell to 1.4 um at most, but the stage still ended at 41.5 ps, because each split adds a load to the branch above and raises its sibling leaves. With sizes aimed 1 ps under the target and up to six rounds:

::

   == clock_slew: 17761 register clock pins at TT in func_opt10, worst 61.3 ps, 170 over 39 ps
   == clock_slew: after: worst 38.8 ps, 0 pins over 39 ps, 41 drivers changed

The stage changed 27, 9, 2, 1 and 1 drivers in its five rounds, split leaves 12 times, and upsized 7 gate copies (to ICGx5p33DC). The stage took about 2 min 30 s. It has not been through the rest of the flow.

trial-12's detailed route
-------------------------

The detailed route took 61 min (3,648 s; base-12: 57 min), 20 min of it beside ci-19, and went 25,454, 3,118, 1,722, then 3 and 0 violations. est-1's readings on its extraction, made in the ECO's first step:

::

   1659 drivers in both, extraction minus estimate: largest 20.5 ps, 99th percentile 6.5, median 0.6, smallest -8.9
   worst extracted pin: 58.3 ps behind u_egress0._2713__4 (ICGx5_ASAP7_75t_SL, 19 pins), estimate 37.9 ps

The worst pin is the gate copy that route-11's ECO swapped (55.6 ps on base-12's extraction). It read 37.9 ps on the estimate, under the 42 ps target, so the stage had left it; at 39 ps it becomes ICGx5p33DC (slew-stage-1). Every other pin extracted at 53.6 ps or less.

Hold at FF, the global route's estimate (after the stage's hold sessions) against the extraction, endpoints within 20 ps of a miss:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Estimate minus extraction: largest
     - Margin at the global route
     - Endpoints under 0 on the extraction
   * - scan shift
     - 9,262
     - 7.2 ps
     - 13 ps
     - 0
   * - flop to flop
     - 735
     - 8.2 ps
     - 13 ps
     - 0
   * - from an input port (``scan_shift``)
     - 96
     - 12.2 ps
     - 16 ps
     - 0
   * - into a macro
     - 202
     - 14.4 ps
     - 19 ps
     - 0

Every class stayed within its margin, and no endpoint missed hold on the flow's extraction of the detailed route (base-12: three).

Skew and insertion. The own clock check (``make own-clocks``) read both detailed routes with the flow's extraction, at the same stage, before any ECO:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` in ``func_opt10``
     - base-12
     - trial-12
   * - insertion at SS
     - 302.7 ps
     - 303.7 ps
   * - skew at SS
     - 60.0 ps
     - 59.7 ps
   * - insertion at FF
     - 211.8 ps
     - 205.0 ps
   * - skew at FF
     - 53.2 ps
     - 45.4 ps
   * - worst slew on the tree at SS (cells' limit 320 ps)
     - 90.3 ps
     - 104.9 ps

Every target of the check was met in both. The 19 drivers of trial-12's stage moved insertion and skew at SS by about 1 ps. The 41 drivers of the 39 ps stage have not been routed. These readings use the flow's extraction of the detailed route, so they are not comparable with own-11's final figures (300.6 and 56.9 ps).

trial-12's ECO
--------------

The ECO on trial-12's detailed route changed 127 cells against slew and setup (97 buffers, 30 resized, 220 nets cleared; eco-trial-1: 142) and inserted 10 hold buffers in ``func_opt10`` and none in ``func_opt7`` or ``scan_shift`` (eco-trial-1: 70; route-11: 251 in the ECO and 50 in the hold fix stage). The hold repair on the global route's wires thus leaves the routed design needing 10 hold buffers.

The routing of the changed nets stopped on DRT-1231 after 31 min, at the start of its third iteration (1,548 and 485 violations after the first two):

::

   [ERROR DRT-1231] Pin u_ingress0.mem\[14\]\[60\]_reg/D does not have access point
   [ERROR DRT-1231] Pin u_ingress0.mem\[14\]\[39\]_reg/D does not have access point
   == eco: pin u_ingress0.mem\[14\]\[39\]_reg/D without access point: net u_parser0.out_data\[39\] cleared, 13.494 um from hold14017 (BUFx2_ASAP7_75t_R)
   == eco: pin u_ingress0.mem\[14\]\[60\]_reg/D without access point: net u_parser0.out_data\[60\] cleared, 7.194 um from wire13948 (BUFx16f_ASAP7_75t_R)

Neither pin is on a net that the ECO changed, and the nearest changed cell lies 7.2 and 13.5 um away, so the new cells' placement did not take the pins' access. The pins sit in the ingress FIFO's flop array, as route-11's (``u_ingress1.mem[12][53]_reg/SI``). The router stops there only when a later iteration's worker rips up an untouched, routed net whose pin lies in its box; a full route from the guides never did. The stage cleared the two nets and started its second attempt. That attempt was killed by hand 2 min in, by mistake: a rerun of eco-trial-1's route part had started beside it, the two routers had the same command line, and the wrong one was stopped to save memory. eco-trial-1's rerun was then stopped too, after 17 min, in its second iteration, and did not finish. The second attempt was run again by hand, with the same pin list, as the stage would have run it.

The second attempt, by hand, cleared the two nets and routed every changed net clean in 42 min (1,550, 485, 473, 4, 2, 2 and 0 violations, peak 32.2 GB), so it passed the iteration where the first had stopped. The ECO's check of its extraction, every mode at both corners:

::

   ok   setup                  func_opt10 slow worst 13.1 ps
   ok   hold                   func_opt10 fast worst 8.0 ps
   ok   setup                  func_opt7 slow worst 13.1 ps
   ok   hold                   func_opt7 fast worst 8.0 ps
   ok   hold                   scan_shift fast worst 8.0 ps
   ok   max_slew               func_opt10 slow 0 pins over the limit, 0 over 300 ps

Setup came out 12 ps below route-11's ECO check (+25.1 ps), on the flow's extraction. The slew swaps, fill, GDS and sign-off were not run on trial-12.

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - trial-12
     - route-11
   * - synthesis to placement (base-12's stages, kept by hash)
     - 21 min
     - 16 min
   * - clock trees to hold repair, with the clock slew stage
     - 11 min 13 s
     - 7 min 38 s
   * - global route with repair and hold sessions
     - 12 min 17 s
     - 8 min 32 s
   * - detailed route
     - 61 min (20 min of it beside ci-19)
     - 53 min
   * - ECO repair and hold steps
     - 9 min 31 s
     - (in the ECO)
   * - ECO routing
     - 31 min to DRT-1231, then 43 min
     - 52 min full reroute; hold fix 90 min
   * - to the ECO's check
     - about 3 h 15 min with the stopped attempts, about 2 h 40 min without them
     - 2 h 32 min to the ECO's check, 4 h 4 min to the hold fix stage's check

What this leaves for the full run
---------------------------------

* The clock slew stage at 39 ps (slew-stage-1) has not been routed; its skew and insertion, and the extracted clock pin slew at TT, are to be read in the full run.
* The route stage's 20% slew margin (trial-12b) has not been routed; it should take most of the ECO's 127 slew and setup changes before the routing.
* DRT-1231 on untouched nets cost trial-12's ECO one routing attempt of 31 min. Its cause in the router is not known; the router's ``-min_access_points`` and clearing the pins' neighbours before the first attempt have not been tried.
* Every iteration of the ECO's routing sweeps the whole die (about 15 to 19 min each for the first two), so routing only the changed nets costs 40 min or more here, and the flow will not reach 2 h 15 min while the ECO changes any cell.
