Runs
====

Each row is one run of the flow or of the testbench that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 10% on the macros, with ideal clocks before the clock tree. A dash means the stage was not reached or the figure was not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area
     - Record
   * - synth-n16
     - 27484dc (working tree)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 121,996 cells
     - sizing.rst
   * - synth-n8
     - 27484dc (working tree)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 72,739 cells
     - sizing.rst
   * - place-1
     - 754232e (working tree)
     - detailed placement and repair
     - -383.8 (crossing bound)
     - -598,688
     - -
     - -
     - -
     - 22,724 um2 placed
     - place_crossing_bound.rst
   * - place-2
     - 05e9237 (working tree)
     - detailed placement and repair
     - +20.5 (core_clk)
     - 0
     - -
     - -
     - -
     - 78,791 cells, 22,778 um2
     - place.rst
   * - place-rb
     - 31c8612 (working tree, synthesis buffers removed)
     - detailed placement and repair
     - +20.3 (core_clk)
     - 0
     - -
     - -
     - -
     - 80,365 cells, 23,261 um2
     - place.rst
   * - place-3
     - 31c8612
     - detailed placement and repair
     - +12.3 (core_clk)
     - 0
     - -
     - -
     - -
     - 79,577 cells, 22,945 um2
     - place.rst
   * - cts-3
     - 0e6932a
     - clock trees and setup repair
     - -98.9 before repair (a clock gate enable)
     - -4,236
     - -83.1 (FF, before hold repair)
     - -
     - -
     - 79,213 cells
     - cts.rst
   * - hold-1
     - 0e6932a
     - hold repair, six scenes in one session
     - -
     - -
     - -
     - -
     - -
     - stopped after 40 minutes
     - hold.rst
   * - hold-2
     - 0e6932a (working tree)
     - hold repair one mode a session, read with -mode
     - -
     - -
     - +14.1 (FF, functional modes)
     - -
     - -
     - 103,559 cells
     - hold.rst
   * - hold-3
     - bbf4b69
     - hold repair one mode a session
     - -
     - -
     - +14.8 (FF, functional modes); -40.8 (scan shift, one macro pin)
     - -
     - -
     - 102,240 cells
     - hold.rst
   * - route-1
     - bbf4b69
     - global route and setup repair; detailed route started
     - +12.4 (all modes, estimated)
     - 0
     - -9.1 (FF)
     - 0
     - -
     - 102,258 cells
     - congestion_global_route.txt
   * - hold-4
     - cb754b9
     - chains restitched by clock leaf, setup repair, hold repair one mode a session
     - -224.8 before repair, +10.5 after (all modes)
     - 0
     - +14.8 (FF, all modes)
     - -
     - -
     - 90,461 cells
     - hold.rst
   * - route-2
     - d3df08a
     - global route with 0.5 of M2 and 0.35 of M3 held back
     - -
     - -
     - -
     - congestion after the repair
     - -
     - -
     - route.rst
   * - route-3
     - cb754b9
     - global route and setup repair
     - +10.1 (all modes, estimated)
     - 0
     - +5.3 (FF, estimated)
     - 0
     - -
     - 90,543 cells
     - route.rst
   * - route-4
     - 903e4a8
     - floorplan to global route and setup repair, M7 stripes rounded up
     - +10.2 (all modes, estimated)
     - 0
     - +4.8 (FF, estimated)
     - 0
     - -
     - 90,533 cells
     - route.rst
   * - route-5
     - eea61a9
     - detailed route, fill, extraction and GDS on the route-4 database
     - -5.3 (flow's timing, extracted)
     - -32.5
     - +5.7 (flow's timing, extracted)
     - -
     - 0 router violations
     - 82,702 placed cells without taps and fill
     - route.rst
   * - signoff-full-1
     - eea61a9
     - full ``signoff run --record``
     - -5.3 (func_opt10, func_opt7)
     - -32.5
     - -2.2 (FF, one port path)
     - -
     - 0 (drc)
     - 12,917 um2 of cells
     - signoff.rst
   * - signoff-full-2
     - c0c3d65
     - full ``signoff run`` with the five design misses pending
     - -5.3 (func_opt10, func_opt7)
     - -32.5
     - -2.2 (FF, one port path)
     - -
     - 0 (drc)
     - SIGNOFF OPEN, 24 checks pass
     - signoff.rst
   * - ir-0
     - 24498bc (limits of this issue's lock)
     - ``signoff run --only ir,power`` on route-5 with 3 mW per SRAM
     - -
     - -
     - -
     - -
     - -
     - drop 3.32% VDD, 3.21% VSS; 38.7 mW
     - signoff.rst
   * - rtl-1
     - 30d9eb2 (working tree)
     - synthesis and floorplan, ``signoff run --only rtl``
     - -
     - -
     - -
     - -
     - -
     - 72,991 cells; 16,747 of 16,747 registers proved
     - rtl.rst
   * - cts-4
     - 81df792 (working tree)
     - clock tree stage on the route-5 placement
     - -
     - -
     - -
     - -
     - -
     - core_clk 342.1 ps, skew 52.5 ps at SS, estimated
     - cts.rst
   * - route-6
     - 81df792
     - synthesis to detailed route (cts-5, hold-5 inside)
     - +10.0 (global route, estimated)
     - 0
     - -20.9 (FF, estimated)
     - 0
     - 0 router violations
     - 87,585 cells at global route
     - route.rst
   * - route-7a
     - c24c0b3 (scratch build, 4 threads)
     - synthesis to global route with the scan enable's placed tree
     - +10.3 (all modes, estimated)
     - 0
     - -10.4 (FF, estimated)
     - 0
     - -
     - 87,208 cells
     - route.rst
   * - switch-1
     - 81df792 (working tree) on route-5
     - ``make switch-sim`` at SS and FF
     - -
     - -
     - -
     - -
     - -
     - 12 switches a corner aligned; shortest phase 1.3233 ns (plain rule missed)
     - switchover.rst
   * - handoff-1
     - 1a6a907 (working tree) on route-5
     - ``make handoff``
     - -5.29 (SS)
     - -
     - -2.20 (FF)
     - -
     - -
     - 88 of 88 read-back checks
     - handoff.rst
   * - ci-9
     - 689ab5a
     - ``.ci/run`` on a clean clone, under load
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 28.3 min
     - ci.rst
   * - ci-11
     - 31ffed8
     - ``.ci/run`` on a clean clone, beside route-8's detailed route
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 22.7 min
     - ci.rst
   * - eco-route-3
     - 31ffed8 (working tree) on route-6
     - ECO routing with the changed cells' neighbourhood cleared, stopped in iteration 0
     - -
     - -
     - -
     - -
     - 15,869 markers at 80% of iteration 0
     - 4,300 wires removed
     - eco.rst
   * - eco-route-4
     - 31ffed8 on route-6
     - ECO routing with every signal wire cleared, smoke run stopped in iteration 0
     - -
     - -
     - -
     - -
     - 13,536 markers at 70% of iteration 0
     - 80,304 wires removed
     - eco.rst
   * - route-8
     - 31ffed8 to the ECO, bc1cb9f and 2badf4a after it
     - ``make signoff`` from an empty build folder on a clean clone: synthesis to GDS
     - +8.8 (ECO check, extracted)
     - 0
     - +6.6 (FF, ECO check, extracted)
     - 0 (23.93% usage)
     - 0 router violations, ECO rerouted clean
     - 79,523 placed cells
     - route.rst, eco.rst
   * - eco-swap-1
     - bc1cb9f on route-8
     - ``eco_swap`` stage on the ECO's routed database
     - +8.8
     - 0
     - -
     - -
     - -
     - 1 SLVT swap, no pin over the slew limit
     - eco.rst
   * - cts-6
     - 31ffed8 (scratch) on route-8's tree stage
     - gate tree root buffer removed
     - -
     - -
     - -
     - -
     - -
     - core_clk 379.7 ps, skew 89.4 ps at SS, estimated (worse)
     - cts.rst
   * - cts-7
     - c9480be (scratch) on route-8's final database
     - core_clk port buffer swapped to SLVT
     - -
     - -
     - -
     - -
     - -
     - core_clk 346.6 ps, skew 67.8 ps at SS, extracted
     - cts.rst
   * - handoff-2
     - 2badf4a on route-8
     - ``make handoff``
     - +8.82 (SS)
     - 0
     - +6.57 (FF)
     - -
     - -
     - 88 of 88 read-back checks
     - handoff.rst
   * - switch-2
     - 2badf4a on route-8
     - ``make switch-sim`` at SS, ``switch-sim-ff`` by hand
     - -
     - -
     - -
     - -
     - -
     - 23 of 24 switches aligned (FF run B missed); shortest phase 1.3223 ns SS, 1.3483 ns FF (plain rule missed)
     - switchover.rst
   * - signoff-full-3
     - a064660 on route-8
     - ``signoff run --record`` in full
     - +8.8 (SS)
     - 0
     - +6.6 (FF)
     - 0
     - 0 (drc passes)
     - SIGNOFF FAIL: 26 passed, ir failed (3.29% VDD, 3.11% VSS)
     - signoff.rst
   * - ir-exp-1
     - f166e6d (the grid change it led to)
     - ``analyze_power_grid`` on route-8's database with the grid built again, outside the flow
     - -
     - -
     - -
     - -
     - -
     - VDD 3.29% as built; 1.86% VDD, 1.81% VSS with the M8 straps under the feed-point rows
     - doc/plan.rst (Power)
   * - ir-exp-2
     - 691c914 (the text it led to)
     - ``analyze_power_grid`` as ir-exp-1, layer by layer on the new grid, and with the feed points moved 10.55 to 16.2 um
     - -
     - -
     - -
     - -
     - -
     - new grid 0.58% VDD with M1 to M4 lossless; 3.24% to 3.65% with moved feed points; M8 on 10.8 um 2.26% at worst
     - doc/plan.rst (Power)
   * - switch-3
     - f166e6d plus the testbench change
     - ``make switch-sim-ff`` on route-8's netlist with the restart-frame fix in the testbench
     - -
     - -
     - -
     - -
     - -
     - FF A, B, C pass (12 of 12 switches aligned); plain pulse rule missed (1.3483 ns)
     - switchover.rst
   * - ci-13
     - 89c8d81
     - ``.ci/run`` on a clean clone, empty environment and home, beside route-9
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 20.5 min
     - ci.rst
   * - route-9
     - 376517d, moved to 89c8d81 (testbench and documents) during synthesis
     - one uninterrupted ``make signoff`` from an empty build folder on a clean clone: synthesis to GDS in 2 h 36 min
     - +12.9 (ECO check, extracted)
     - 0
     - +6.8 (FF, ECO check, extracted)
     - 0 (23.91% usage)
     - 0
     - 87,356 cells before fill, 995 SLVT
     - route.rst, eco.rst
   * - handoff-3
     - 89c8d81 on route-9
     - ``make handoff HANDOFF_RUN=route-9``
     - +17.38 (views, SS)
     - -
     - +6.84 (views, FF)
     - -
     - -
     - 88 of 88 read-back checks
     - handoff.rst
   * - signoff-full-4
     - 89c8d81 on route-9
     - ``signoff run --record`` in full, inside ``make signoff``
     - +17.4 (SS)
     - 0
     - +6.8 (FF)
     - 0
     - 0 (drc passes)
     - SIGNOFF PASS, 28 passed; ir 1.82% VDD, 1.78% VSS; 40.98 mW
     - signoff.rst
   * - own-9
     - 89c8d81 on route-9
     - ``make own-checks`` inside ``make signoff``
     - -
     - -
     - -
     - -
     - -
     - 4 passed, 0 failed; core_clk insertion 348.3 ps, skew 69.4 ps at SS; 79,525 cells, 1.25% SLVT
     - own_checks.rst
   * - switch-4
     - 89c8d81 on route-9
     - ``make switch-sim`` inside ``make signoff``
     - -
     - -
     - -
     - -
     - -
     - 24 of 24 switches aligned, no data error; shortest phase 1.3233 ns SS, 1.3473 ns FF (plain rule missed)
     - switchover.rst
   * - release-check-1
     - 89c8d81 on route-9
     - ``signoff run --release`` (the release bars), not a release
     - +17.4 (SS)
     - 0
     - +6.8 (FF)
     - 0
     - 0 (drc passes)
     - SIGNOFF PASS, 29 passed, record compared
     - signoff.rst
   * - ci-14
     - 2030316
     - ``.ci/run`` on a clean clone, empty environment and home, machine otherwise idle
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 17.0 min
     - ci.rst
   * - fails-9
     - d385e99 on route-9; the second ``own-checks-fails`` with the stronger M7 break
     - ``own-checks-fails``, ``scan-sim-fails``, ``xprop-sim-fails``, ``switch-sim-fails``, ``handoff-fails`` on route-9's results
     - -
     - -
     - -
     - -
     - -
     - first ``own-checks-fails`` failed (one used M7 track left 1,263 free, 1,258 needed); with a whole stripe used, every target passes
     - failing_inputs.rst
   * - trace-1
     - d385e99 plus ``make trace-clock`` on route-9
     - clock paths stage by stage on route-9's extracted database, SS and FF, ``func_opt10``
     - -
     - -
     - -
     - -
     - -
     - core_clk 348.3 ps, 7.3 ps over the stage budget, all below the last branch level; lane distortion 32.6 ps SS, 6.8 ps FF (AO22 9.6 ps, BUFx12 levels 3 to 4 ps each)
     - clock_trace.rst
   * - clock-vt-1
     - d385e99 plus ``flow/trials/clock_tree_vt.tcl`` on a copy of route-9
     - core_clk tree buffers swapped to SLVT in the trace's session, wires and parasitics kept
     - -
     - -
     - -
     - -
     - -
     - core_clk 320.7 ps (130 buffers) or 309.7 ps (359) at SS, skew 71.8 or 65.9 ps
     - clock_trace.rst
   * - release-1
     - 6228d12 on route-9 (every stage hash equal to route-9's)
     - ``signoff run --release``, the release run of release 1.0
     - +17.4 (SS)
     - 0
     - +6.8 (FF)
     - 0
     - 0 (drc passes)
     - SIGNOFF PASS, 29 passed, record compared; the own row ``switch_sim_pulse`` stays listed
     - release.rst
   * - duty-1
     - ef1f550 plus ``flow/trials/lane_duty.tcl`` on copies of route-9
     - three attempts against the lane clocks' duty-cycle distortion, searched at SS and replayed at SS and FF without derates
     - +12.9 (session, unchanged)
     - -
     - +6.8 (FF, unchanged)
     - -
     - -
     - largest spread at the lane flops SS/FF: route-9 32.6/6.8; cells 5.6/4.9; inverting mux output 7.3/1.4; inverter pairs 3.6/3.9 ps
     - lane_duty.rst
   * - ci-15
     - 67cf74c
     - ``.ci/run`` on a clean clone, empty environment and home, beside a detailed route
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 19.0 min
     - ci.rst
   * - ir-sweep-9
     - the sweep script of this record, on route-9
     - ``tests/ir_sweep.py``: sign-off's ir check with the feed points moved 10.55 um up the straps (a mirrored copy), limit set to 0.5% to see it fail
     - -
     - -
     - -
     - -
     - -
     - fails as it should: VDD 3.62%, VSS 3.42% (1.82% with the rows in place)
     - ir_sweep.rst
   * - route-10
     - 7192863, moved to be376f0 before its ``lane_duty`` stage (release 1.1 candidate)
     - one uninterrupted ``make signoff`` from an empty build folder: M8 on 10.8 um, SLVT core_clk tree buffers, lane clock stage
     - +15.4 (ECO check, extracted)
     - 0
     - +6.2 (FF, ECO check)
     - 0 (24.06% usage)
     - 0
     - 87,228 cells before fill, 870 SLVT; flow 2 h 34 min, all 3 h 30 min
     - route10.rst
   * - signoff-full-5
     - be376f0 on route-10
     - ``signoff run --record`` in full, inside ``make signoff``
     - +8.1 (SS)
     - 0
     - +6.2 (FF)
     - 0
     - 0 (drc passes)
     - SIGNOFF FAIL, 27 passed; clocks fails on clock slew at TT, 61 ps against 60 ps on 3 pins; ir 1.82%; 41.76 mW
     - route10.rst
   * - own-10, trace-2, switch-5, handoff-4
     - be376f0 on route-10
     - own checks, lane clock traces, switchover simulation and hand-off views of route-10
     - +8.12 (views, SS)
     - -
     - +6.25 (views, FF)
     - -
     - -
     - own checks 4 of 4 (core_clk 321.7 ps, skew 77.6 ps); spread at the lane flops 3.3 ps SS, 8.4 ps FF; shortest phase 1.3463 ns at SS and FF, 24 of 24 switches aligned; 88 of 88 view checks
     - route10.rst
   * - ci-16
     - 30d8df9
     - ``.ci/run`` on a clean clone, empty environment and home, machine otherwise idle
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 18.0 min
     - ci.rst
   * - clock-slew-10
     - 46cf1df, reading route-10's final database
     - register clock pins read at TT in ``func_opt10`` after signoff-full-5, then the ECO's new clock slew step run on that database
     - -
     - -
     - -
     - -
     - -
     - two drivers behind the pins over 60 ps: an LVT gate copy (61.0 ps) and an SLVT leaf buffer (60.5 ps); the step took them to 53.0 and 56.4 ps
     - route10.rst
   * - ir-sweep-10
     - ``tests/ir_sweep.py`` of 4c9a058 on route-10
     - sign-off's ir check with the feed points moved up the straps at 18 offsets from 0 to 28.21 um, limit 3%
     - -
     - -
     - -
     - -
     - -
     - every offset passes: worst 2.35% VDD at 14.85 um; mirrored copy (10.55 um) 1.81%
     - ir_sweep.rst
   * - ci-17
     - 0c57d1f
     - ``.ci/run`` on a clean clone, empty environment and home, beside route-11's ECO
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 20.2 min
     - ci.rst
   * - leaf-11
     - b14c3c0, reading route-11's ECO database
     - the clock slew step's leaf buffers read at TT and SS in each size, on the ECO's extraction
     - -
     - -
     - -
     - -
     - -
     - BUFx24 against BUFx12 brings its flops' clock 1.5 ps (TT) and 4.1 ps (SS) earlier: the hold miss was not the buffer's
     - route11.rst
   * - ci-18
     - 0dec51a
     - ``.ci/run`` on a clean clone, empty environment and home, beside route-11's ECO hold fix
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 18.3 min
     - ci.rst
   * - route-11
     - 8a69a3a, finished at b14c3c0 (release 1.1)
     - ``make signoff`` from an empty build folder: SLVT core_clk buffers and gates, lane inverter pairs without search, ECO clock slew step; restarted once to add the ECO hold fix stage
     - +17.6 (hold fix check, extracted)
     - 0
     - +8.6 (FF, hold fix check)
     - 0 (23.97% usage)
     - 0
     - 87,378 cells before fill, 1,826 SLVT; flow 4 h 7 min
     - route11.rst
   * - signoff-full-6
     - b14c3c0 on route-11
     - ``signoff run --record`` in full, inside ``make signoff``
     - +17.6 (SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0 (drc passes)
     - SIGNOFF PASS, 28 passed; clock slew at TT 46.9 ps; port skew 24.8 ps; ir 1.84%; 42.25 mW
     - route11.rst
   * - own-11, trace-3, switch-6, handoff-5
     - b14c3c0 on route-11
     - own checks, lane clock traces, switchover simulation and hand-off views of route-11
     - +17.62 (views, SS)
     - -
     - +8.57 (views, FF)
     - -
     - -
     - own checks 4 of 4 (core_clk 300.6 ps, skew 56.9 ps); lane spread -10.3 ps SS, 8.5 ps FF; shortest phase 1.3473 ns SS, 1.3463 ns FF, 24 of 24 switches aligned; 88 of 88 view checks
     - route11.rst
   * - release-2
     - df6c259 on route-11 (every stage hash equal to route-11's)
     - ``signoff run --release``, the release run of release 1.1
     - +17.6 (SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0 (drc passes)
     - SIGNOFF PASS, 29 passed, record compared; the own row ``switch_sim_pulse`` stays listed
     - release.rst
   * - base-12
     - ecde539 (release 1.1's flow)
     - ``make detailed_route`` from an empty build folder on a clean clone; every stage hash equal to release 1.1's
     - +9.2 (global route)
     - -
     - -17.8 (global route)
     - 0 (23.97% usage)
     - 0
     - route-11's stages reproduced, 1 h 38 min to the detailed route
     - single_route.rst
   * - est-1
     - ecde539 on base-12
     - placement and global route estimates against the extraction of the detailed route
     - -
     - -
     - -16.1 (FF, extracted, 3 endpoints under 0)
     - -
     - -
     - clock pins up to 17.8 ps above estimate; hold estimate up to 8.0 to 16.0 ps optimistic by class
     - single_route.rst
   * - switch-7
     - working tree at ecde539, on base-12's detailed route
     - ``switch-sim-fails`` with the limit at half the option-10 period, and ``switch-sim-ss``
     - -
     - -
     - -
     - -
     - -
     - 1.3562 ns phase caught, 50% control passes; shortest phase 1.3483 ns at SS before the ECO
     - switchover.rst
   * - trial-12
     - candidate in a clone of the working tree, on base-12's placement
     - clock slew stage (42 ps), hold on the global route by class, detailed route, ECO routing only its changes
     - +6.9 (global route)
     - -
     - +13.0 (global route, flop margin); 0 endpoints under 0 extracted
     - 0 (23.92% usage)
     - 0 after the detailed route
     - 125 hold buffers at global route, 10 in the ECO; worst clock pin 58.3 ps extracted at TT; ECO routing stopped once on DRT-1231, then clean; ECO check setup +13.1, hold +8.0
     - single_route.rst
   * - trial-12b
     - candidate, by hand on trial-12's tree
     - global route stage with a 20% slew margin, 4 threads
     - +9.8 (global route)
     - -
     - +13.0 (global route)
     - -
     - -
     - 286 slew buffers and 134 hold buffers at global route; not routed
     - single_route.rst
   * - eco-trial-1
     - candidate ECO on a copy of base-12's detailed route
     - ECO without the clock slew step, routing only the changed nets
     - -
     - -
     - -
     - -
     - 1,731 and 499 after two iterations
     - 142 slew and setup changes, 70 hold buffers; routing killed for memory in its third iteration
     - single_route.rst
   * - slew-stage-1
     - candidate stage by hand on trial-12's lane clock stage
     - clock slew stage at 39 ps
     - -
     - -
     - -
     - -
     - -
     - 38.8 ps worst estimate, 41 drivers changed, moves at most 1.4 um
     - single_route.rst
   * - ci-19
     - 4e80a36
     - ``.ci/run`` on a clean clone, empty environment and home, beside trial-12's detailed route
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 27.0 min
     - ci.rst
   * - ci-20
     - acebee3
     - ``.ci/run`` on a clean clone, empty environment and home, machine otherwise idle
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 25.5 min
     - ci.rst
   * - route-12
     - a92c586 (release 1.2 candidate)
     - ``make signoff`` from an empty build folder on a clean clone: clock slew stage, hold on the global route by path class, ECO routing only its changes; stopped in the ECO
     - +9.0 (global route)
     - -
     - +13.0 (global route, after hold repair)
     - 0 (23.77% usage)
     - 0 after the detailed route
     - 87,216 cells after the ECO's changes; 120 hold buffers at global route, 14 in the ECO; the ECO's routing stopped on DRT-1231 in all four attempts and the stage failed; flow 4 h, not released
     - route12.rst
   * - drt-1
     - a92c586 on route-12
     - pins that stopped the ECO's routing, read on the detailed route's and the ECO's databases
     - -
     - -
     - -
     - -
     - -
     - the five pins that stopped route-12's ECO and one of trial-12's: each an ``SDFHx1`` pin with one access point, 41 to 54 um from the nearest cell that the ECO changed
     - route12.rst
   * - reroute-1
     - a92c586 on route-12
     - detailed route of route-12's clean routing again, nothing changed
     - -
     - -
     - -
     - -
     - 158 at 30% of iteration 0
     - stopped on DRT-1231 at ``u_regs.port_count[255]_reg/SI``, the ECO's first stop, with no cell or wire changed
     - route12.rst
   * - reroute-2
     - a92c586 on route-12
     - as reroute-1 with ``detailed_route -no_pin_access``
     - -
     - -
     - -
     - -
     - 158 at 30% of iteration 0
     - the same stop at the same pin, so the router's recomputed pin access is not the cause
     - route12.rst
   * - revert-1
     - e148855 on base-12
     - ``make detailed_route`` with release 1.1's flow restored on main, on base-12's build folder
     - -
     - -
     - -
     - -
     - -
     - 14 of 14 stages up to date, hashes equal to release 1.1's
     - route12.rst
   * - defect-1, bench-2, released-2
     - patches of 5d0031e
     - release 1.3 re-seed: the step case on the released RTL, sign-off's bench on the patched copy, and the patched bench on the released RTL
     - -
     - -
     - -
     - -
     - -
     - released RTL rejects 24 of 24 step samples with SERVO_LOCKED 1; patched copy 20 of 20 bench items; on the released RTL ``regs``, ``servo_reseed`` and the two reset runs fail as expected
     - servo_reseed.rst
   * - mutants-2, mutants-3, mutants-4, coverage-2
     - patches of 5d0031e
     - mutants and coverage on the patched copy; the seed-2 draw on both
     - -
     - -
     - -
     - -
     - -
     - default draw 26 of 30 and 17 of 20 (pass); seed 2: 24 of 30 on the copy, 22 of 30 on the release (bar 85%, fail, survivors in unchanged units); lines 99.5%, branches 99.1%
     - servo_reseed.rst
   * - ci-21
     - 5d0031e
     - ``.ci/run`` on a clean clone, empty environment and home, beside reroute-1 and reroute-2 for about 15 minutes
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 24.4 min
     - ci.rst
   * - synth-13, bench-5, mutants-5, coverage-5
     - patches of 48dc8b5
     - release 1.3 final patch: synthesis timing without wires, sign-off's bench, mutants and coverage on the copy
     - +95.0 (servo +181.3)
     - -
     - -
     - -
     - -
     - bench 20 of 20; mutants 26 of 30 and 17 of 20; lines 99.51%, branches 99.12%; first patch -105.2 ps
     - servo_reseed.rst
   * - eco-diff-1 to eco-diff-7
     - be953ea, ad5ed5a
     - ECO netlist step on release 1.1's detailed route
     - -
     - -
     - -
     - -
     - -
     - 0 changes on the released netlist; 2,915 cells on the first patch, 1,837 on the final one (130 changed, 110 new registers), each verified by a second simulation
     - eco13.rst
   * - eco-place-1 to eco-place-3
     - ad5ed5a (working tree)
     - ECO placement on release 1.1's detailed route
     - +6.3 (new cells)
     - -
     - +11.0 (FF)
     - -
     - -
     - -187.6 ps before tap buffers, -14.2 ps before the second setup repair; 0 released cells moved
     - eco13.rst
   * - base-13
     - ecde539
     - release 1.1's ECO, hold fix, fill and GDS from base-12's detailed route
     - -
     - -
     - +8.6 (FF)
     - 0
     - 0
     - every mode within setup, hold and slew at SS and FF in the hold fix check
     - eco13.rst
   * - eco-13
     - 2adb7cc
     - release 1.3 ECO on base-13's final database: change list, placement, routing stopped
     - +5.9 (new cells, placement)
     - -
     - +9.5 (FF, placement)
     - 4,538 (touched nets)
     - 30,811 after iteration 1
     - 1,837 + 115 cells, 0 released cells moved; routing from stale guides did not converge
     - eco13.rst
   * - regr-1
     - 2adb7cc (trial script)
     - eco-13's placement, every net global routed again
     - -
     - -
     - -
     - 0 (26.68%)
     - see eco13.rst
     - the placement is routable
     - eco13.rst
   * - released-13
     - ecde539
     - sign-off run of base-13's database, -j 5 beside eco-13's routing
     - -
     - -
     - -
     - -
     - -
     - 10 checks passed (lock, size, structure, design, lvs, equiv, grid, crossings, macros, placement), then the run was killed by the kernel for memory
     - eco13.rst
   * - eco-14-place
     - 94e7000 (working tree)
     - release 1.3 ECO placement with the new cells spread to 60% of each 5 um bin
     - +2.9 (new cells, placement)
     - -
     - +9.8 (FF, placement)
     - 27 (touched nets)
     - -
     - 2,014 cells added, 0 released cells moved
     - eco14.rst
   * - eco-14-neighbours
     - 94e7000 (working tree)
     - routing of the touched and neighbouring nets with the released wiring open, two attempts
     - -
     - -
     - -
     - -
     - 2,972 and 2,967 after iteration 1
     - both stopped on DRT-1231 in iteration 2 at released flop pins
     - eco14.rst
   * - held-t1
     - 94e7000 (trial script)
     - routing of the touched nets alone with every other net held
     - -
     - -
     - -
     - -
     - 6,141 after iteration 2
     - stalled, stopped
     - eco14.rst
   * - eco-14-held-1
     - 94e7000 (working tree)
     - held routing of the touched and neighbouring nets, first version of the stage
     - -
     - -
     - -
     - -
     - 4, unchanged for three iterations
     - stopped; violations now free the held nets they name
     - eco14.rst
   * - eco-14-route
     - 94e7000 (working tree, before the fill supply fix)
     - held routing, fill, final views, extraction and check
     - **-601.9** (SS)
     - -
     - +5.1 (FF)
     - -
     - 0
     - 169 slew misses on new servo cells; 8,751 nets rerouted; fill left off the supplies
     - eco14.rst
   * - frozen-1
     - 94e7000 (working tree)
     - the copy's configuration, ``--only frozen``, on eco-14's final database
     - -
     - -
     - -
     - -
     - -
     - 0 changes to ports, pins, pin order, outline, placement; cells_added 2,014, nets_rerouted 8,751
     - eco14.rst
   * - released-14
     - ecde539
     - sign-off run of base-13's database, -j 6 beside eco-14's routing
     - -
     - -
     - -
     - -
     - -
     - 11 checks passed, then killed by the kernel for memory
     - eco14.rst
   * - released-15
     - ecde539
     - sign-off run of base-13's database with the released configuration, -j 6
     - +17.6
     - -
     - +8.6
     - -
     - 0
     - SIGNOFF PASS, 29 passed
     - eco14.rst
   * - ci22-reseed
     - 2adb7cc
     - the new CI step ``make reseed-bench THREADS=1`` on a clean clone, empty environment and home
     - -
     - -
     - -
     - -
     - -
     - design 14 of 14, bench 20 of 20, 21 min 51 s beside eco-13's routing
     - ci.rst
   * - ci23
     - 23ea1d6
     - ``.ci/run`` on a clean clone, empty environment and home, with the ``reseed-bench`` step, idle machine
     - -
     - -
     - -
     - -
     - -
     - 7 passed, 0 failed, 28.4 min
     - ci.rst
   * - ci24
     - 94e7000
     - ``.ci/run`` on a clean clone, empty environment and home, with the held routing test in the unit step
     - -
     - -
     - -
     - -
     - -
     - 7 passed, 0 failed, 26.6 min
     - ci.rst
   * - ci26
     - f957883
     - CI of the landed commit, clean clone, idle machine
     - -
     - -
     - -
     - -
     - -
     - passed, 34.5 min
     - ci.rst
   * - ci27
     - 6c739fe
     - CI of the landed commit, clean clone
     - -
     - -
     - -
     - -
     - -
     - passed, 47.5 min
     - ci.rst
   * - gr-1
     - 94e7000 (trial script)
     - eco-14's touched nets' global route, timed on its parasitics
     - -468.0 (func_opt10)
     - -
     - -
     - -
     - -
     - 123 slew violators
     - eco14.rst
   * - gr-2
     - 94e7000 (trial script)
     - one round of setup and slew repair of the new cells on that global route
     - -129.3 (all modes)
     - -
     - -
     - -
     - -
     - -641.3 before; 297 cells added; no slew violator
     - eco14.rst
   * - eco-15
     - f9436f8
     - the route stage with two rounds of repair on the global route, then held routing, stopped with the session
     - -65.1 (global route)
     - -
     - -
     - -
     - 2,860 after iteration 7, stopped
     - -468.0 ps before repair; 296 cells added; 0 released cells moved
     - eco14.rst
   * - lat-1
     - a48e023
     - derivation of the port to core latency bound, a cycle model and a bench copy
     - -
     - -
     - -
     - -
     - -
     - placement at most 2 eth cycles + 16 core cycles, end at most 3 + 22; measured 20.65 and 28.31 core cycles
     - port_latency.rst
   * - bench-13
     - 95fbc81
     - sign-off's lock, design and bench checks on release 1.3's sources
     - -
     - -
     - -
     - -
     - -
     - 20 of 20 items, 90 IQ words per basic frame, 4.8 s of simulation
     - repairs13.rst
   * - mutants-13
     - 95fbc81
     - sign-off's mutant check on release 1.3's sources
     - -
     - -
     - -
     - -
     - -
     - 26 of 30 all, 16 of 20 control
     - mutants.rst
   * - coverage-13
     - 95fbc81
     - sign-off's coverage check on release 1.3's sources
     - -
     - -
     - -
     - -
     - -
     - 99.4% lines, 99.0% branches
     - coverage.rst
   * - early-13
     - 95fbc81 and 8ba904a
     - ``signoff run --early`` on route-13's scan stitch database, and the floorplan and scan check (ci-flow)
     - -
     - -
     - -
     - -
     - -
     - 5 passed; 91 of 91 floorplan and scan items
     - route13.rst
   * - bench-14
     - b279b4d
     - sign-off's lock, design and bench checks with the bench's switch in lane reset and option-7 sync cases
     - -
     - -
     - -
     - -
     - -
     - 20 of 20 items, 4.9 s of simulation
     - bench.rst
   * - mutants-14
     - b279b4d
     - sign-off's mutant check on the same bench
     - -
     - -
     - -
     - -
     - -
     - 26 of 30 all, 17 of 20 control
     - mutants.rst
   * - coverage-14
     - b279b4d
     - sign-off's coverage check on the same bench
     - -
     - -
     - -
     - -
     - -
     - 99.4% lines, 99.0% branches
     - coverage.rst
   * - bench-15
     - 270ba5d
     - sign-off's lock, design and bench checks with the servo re-seed cases of review rows E3, E4 and E9
     - -
     - -
     - -
     - -
     - -
     - 20 of 20 items, 10.1 s of simulation
     - bench.rst
   * - mutants-15
     - 270ba5d
     - sign-off's mutant check on the same bench
     - -
     - -
     - -
     - -
     - -
     - 26 of 30 all, 17 of 20 control
     - mutants.rst
   * - coverage-15
     - 270ba5d
     - sign-off's coverage check on the same bench
     - -
     - -
     - -
     - -
     - -
     - 99.4% lines, 99.0% branches
     - coverage.rst
   * - air-1
     - 1a464d2
     - ``make sim SIM_TEST=frame_sync SIM_ARGS=+air_sync``: a frame sync whose first basic frame is the air time of a context reading ahead, 150 and 20 core cycles into the frame ahead
     - -
     - -
     - -
     - -
     - -
     - passed, 20 ms simulated in 1,175 s at -O0; failed on a scheduler that starts only at an odd X
     - bench.rst
   * - gatesim-13
     - b279b4d
     - sign-off's gate-level bench on route-13's synthesized netlist
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 runs from three random starts and all ones; no final netlist yet
     - route13.rst
   * - route-13
     - 8ba904a (resumed at 1a464d2)
     - release 1.3's layout: third start, ECO, metal-only swap, ECO hold fix (4 buffers, the block routed again), fill and GDS
     - +13.8 (signoff-full-7)
     - 0.00
     - +2.8 at FF, +2.5 at SS (signoff-full-7)
     - -
     - 0 (router)
     - 82,876 placed cells, 2.93% SLVT; 43.54 mW; IR 2.42%
     - route13.rst
   * - signoff-full-7
     - 8ba904a flow, sign-off configuration of 1a464d2
     - ``make signoff``'s ``signoff run --record -j 11`` on route-13
     - +13.8
     - 0.00
     - +2.8 at FF
     - -
     - 0
     - SIGNOFF FAIL, 27 passed, failed crossings (the FIFO flags' entry)
     - route13.rst
   * - crossings-13
     - 8896468
     - ``signoff run --only crossings`` on route-13 with the FIFO flags' own entry
     - -
     - -
     - -
     - -
     - -
     - 25 of 25 items
     - route13.rst
   * - switch-7
     - 1a464d2 to the ID fix
     - ``make switch-sim`` on route-13's final netlist at SS and FF
     - -
     - -
     - -
     - -
     - -
     - 24 of 24 switches aligned; shortest phase 1.3483 ns SS, 1.3453 ns FF, pulse rule missed
     - route13.rst
   * - signoff-full-8
     - 8896468 and later
     - a second ``signoff run --record -j 8`` on route-13 with the FIFO flags' crossing entry
     - -
     - -
     - -
     - -
     - -
     - stopped with the session after lock to rtl passed, and not run again on route-13
     - route13.rst
   * - own-13, handoff-6
     - 1a464d2 to 8896468
     - own checks and hand-off views of route-13, ``make handoff-pins``
     - -
     - -
     - +2.5 at SS (views)
     - -
     - -
     - own checks 3 of 4, ``core_clk`` skew 88.7 ps at SS missed; 88 of 88 read-back checks; 480 of 480 pins as the table
     - route13.rst
   * - lane-vt-1
     - f2e4294
     - ``make lane-vt-trial`` on route-13's final database, then ``make switch-sim`` on a copy with the chosen 33 threshold swaps
     - -
     - -
     - -
     - -
     - -
     - L SL R SL chosen; shortest phase 1.3473 ns SS, 1.3473 and 1.3463 ns FF (route-13: 1.3483 and 1.3453 ns)
     - route14.rst
   * - route-14
     - f2e4294 (routing 948a17e, port hold a1ce2b3)
     - release 1.3's layout: route-13's hold-fixed database through the clock ECO (one flop to a leaf, 33 lane inverter thresholds, every net routed again), the port hold stage (one swap), fill and GDS
     - +19.9 (signoff-full-10)
     - 0.00
     - +3.0 at FF, +3.7 at SS (signoff-full-10)
     - -
     - 0 (router)
     - 82,876 placed cells, 2.95% SLVT; 43.51 mW; IR 2.41%
     - route14.rst
   * - signoff-full-9, handoff-7
     - 948a17e to b26a4b3
     - ``make signoff`` on route-14 before the port hold stage, and its views
     - -
     - -
     - -0.40 at SS (views)
     - -
     - -
     - sign-off stopped after lock to equiv passed, when the views read the hold miss; views 88 of 88 checks, 480 of 480 pins
     - route14.rst
   * - signoff-full-10
     - a1ce2b3
     - ``make signoff``'s ``signoff run --record -j 15`` on route-14
     - +19.9
     - 0.00
     - +3.0 at FF
     - -
     - 0
     - SIGNOFF PASS, 28 passed; own checks 4 of 4; scan-sim and xprop-sim pass; switch-sim misses the pulse rule only
     - route14.rst
   * - own-14, switch-8, handoff-8
     - b26a4b3 to a1ce2b3
     - own checks, switchover simulation and hand-off views of route-14
     - -
     - -
     - +3.69 at SS, +3.01 at FF (views)
     - -
     - -
     - own checks 4 of 4, ``core_clk`` skew 67.3 ps at SS; 24 of 24 switches aligned, shortest phase 1.3473 ns SS and 1.3463 ns FF, pulse rule missed; 88 of 88 read-back checks, 480 of 480 pins
     - route14.rst

The RTL was frozen at commit 44323ba, after run gatesim-gr4 passed every gate-level bench run (signoff_partial.rst). The floorplan at 903e4a8 gives a core of 241.542 x 172.530 um and a die of 245.862 x 176.850 um (43,480.7 um2) at 52% utilization.

Bench runs are recorded in bench.rst.
