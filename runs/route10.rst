Release 1.1 candidate: route-10
===============================

Run route-10 put three changes into one ``make signoff`` from an empty build folder: the M8 supply straps on a 10.8 um pitch, the ``core_clk`` tree's buffers in SLVT, and a lane clock stage that makes the lane paths' buffers inverter pairs and sizes their cells. Its sign-off run ended **SIGNOFF FAIL** on one check, clock slew at the typical corner, where 3 of 16,653 register clock pins reach 61 ps against 60 ps. Release 1.1 is therefore not declared, and main keeps release 1.0's flow. The candidate's flow scripts are kept beside it, not yet wired into the stages (``flow/lane_duty.tcl``, ``flow/lane_duty_stage.tcl``, ``flow/clock_tree_vt.tcl``), and the design plan describes release 1.0.

Flow
----

route-10 ran on a fresh clone of the candidate's branch with ``build/`` linked to an empty cache folder and the lock folder beside the clone, on 8 threads for the flow and 14 for the sign-off run, started at 19:19 at commit 7192863. The clone was moved to be376f0 during global placement, before the new ``lane_duty`` stage had started. That commit changed only that stage's scripts, which make the lane paths' buffers inverter pairs before sizing them, so every stage ran once, each from scripts equal to those of be376f0. Against route-9 the flow differs in three ways: the M8 straps run on a 10.8 um pitch from 4.6 um (16 pairs), the ``core_clk`` tree's 359 buffers are swapped to SLVT after the tree is built, and the ``lane_duty`` stage after the scan restitch makes the 26 buffers on the lane clock paths pairs of INVx13 and INVx6 and then sizes every cell of those paths for the least rise-fall spread at the lane flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-10
     - route-9
   * - synthesis, floorplan, grid, scan replacement
     - 2 min 37 s
     - 2 min 48 s
   * - global placement, scan stitch, placement
     - 12 min 39 s
     - 14 min 23 s
   * - clock trees, scan reorder, lane clock cells, setup repair, hold repair
     - 12 min 40 s (``lane_duty`` 5 min 41 s)
     - 10 min 31 s
   * - global route with repair
     - 8 min 56 s
     - 8 min 59 s
   * - detailed route
     - 50 min 24 s
     - 51 min 25 s
   * - ECO with full reroute
     - 62 min 20 s
     - 62 min 49 s
   * - slew swaps, finish, GDS
     - 4 min 49 s
     - 5 min 0 s
   * - flow in all
     - 2 h 34 min
     - 2 h 36 min

The ``lane_duty`` stage made 26 buffers inverter pairs, which took the largest spread over the lane flops from 32.8 to 10.8 ps on placement parasitics, and its sizing changed 25 cells, to 0.9 ps. Global route used 24.06% of the resources with no overflow, with setup +10.5 ps and hold -16.2 ps on estimated wires (route-9: +10.6 and -10.4). Detailed routing left 24,693, 2,907, 1,784, 29 and 0 markers after iterations 0 to 4, with a peak of 31.3 GB. The ECO's repair resized 39 cells and inserted 101 buffers on 65 nets against slew, then 104 hold buffers in ``func_opt10``, 18 in ``func_opt7`` and none in ``scan_shift``, and its full reroute ended with no violation. Its check of the extracted database reads setup +15.4 ps at SS and hold +6.2 ps at FF in every mode, no pin over the slew limit, and the slew swaps had nothing to do. The final database holds 87,228 cells before fill (870 SLVT).

Sign-off
--------

signoff-full-5 is the sign-off run inside route-10's ``make signoff`` (``signoff run signoff/meldorf_iwf.toml --record -j 14``), from 21:55 to 22:30, beside run handoff-4. It wrote its figures to the clone's ``runs/signoff.csv``, which main does not take.

::

   FAIL  clocks       75 of 78 items passed, 2052 s
           fail slew/func_opt10/TT: 61 ps (at most 60), u_egress0.mem[6][62]_reg/CLK; 3 of 16653 pins over
           fail slew/func_opt7/TT: 61 ps (at most 60), u_egress0.mem[6][62]_reg/CLK; 3 of 16653 pins over
           fail slew/scan_shift/TT: 61 ps (at most 60), u_egress0.mem[6][62]_reg/CLK; 3 of 16653 pins over
   SIGNOFF FAIL meldorf_iwf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The clock slew bar, 60 ps at the registers' clock pins at TT, is the tool's own for ASAP7; route-9 read 53 ps there. The flow's ECO checks slew against the Liberty limit at SS and FF only, so it did not see these three pins, and neither did the own clock check, which holds clock pins to the Liberty limit at SS and FF (worst 110.4 ps at SS, at a leaf buffer's input, against 90.4 ps on route-9). After the run, run clock-slew-10 read every register clock pin of route-10's final database at TT in ``func_opt10`` with sign-off's TT parasitics (17,761 pins, the clock gates' own included). The pins over 60 ps hang on two drivers: the LVT gate copy ``u_egress0._2713__4`` (ICGx5, 20 flops, 61.0 ps at ``mem[6][62]`` and 60.9 ps) and the SLVT leaf buffer ``clkbuf_leaf_1_net8372`` (BUFx12, 14 flops over 57.5 by 19.2 um, 60.5 ps). Why the slew rose by 8 ps against route-9 was not traced. The ECO's new clock slew step (design plan, Clock trees), run on this database, took the gate copy to 53.0 ps as an ICGx6p67DC and the leaf to 56.4 ps as a BUFx16f in SLVT, the leaf's wire holding the rest. Run route-11 carries the step.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10 (signoff-full-5)
     - route-9 (signoff-full-4)
   * - setup, SS, functional modes
     - +8.1 ps
     - +17.4 ps
   * - hold, FF, every mode
     - +6.2 ps
     - +6.8 ps
   * - core_clk port skew, SS (window 45.2 ps)
     - 37.8 ps
     - 28.7 ps
   * - clock slew at register clock pins, TT (limit 60 ps)
     - 61 ps, 3 pins over
     - 53 ps
   * - static IR drop, nominal feed points
     - 1.82% VDD, 1.75% VSS
     - 1.82% VDD, 1.78% VSS
   * - power on the workload, TT
     - 41.76 mW (clock network 7.62 mW, leakage 1.13 mW)
     - 40.98 mW (6.84 mW, 1.13 mW)
   * - placed cells, SLVT
     - 79,397, 870 SLVT (1.10%)
     - 79,525, 995 SLVT (1.25%)
   * - router violations, drc
     - 0, pass
     - 0, pass

With the feed points on the block's rows the denser M8 grid changes nothing measurable: the drop is held in the M1 and M2 rails under the densest logic, at the same ``core_clk`` buffer as before. Its purpose is the drop with the rows moved (design plan, Power), which ``make ir-sweep`` reads on the final database; that sweep has not been run on route-10.

Own checks
----------

``make own-checks`` inside ``make signoff``: 4 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Clock, SS, ``func_opt10``
     - route-10
     - route-9
   * - core_clk insertion (limit 350 ps)
     - 321.7 ps
     - 348.3 ps
   * - core_clk skew (limit 80 ps)
     - 77.6 ps
     - 69.4 ps
   * - core_clk at FF, insertion and skew
     - 224.0 ps, 64.2 ps
     - 223.1 ps, 50.9 ps
   * - lane clocks, insertion and skew (limit 400 ps)
     - 333.7 and 331.9 ps, 20.6 and 15.5 ps
     - 261.9 and 286.5 ps, 10.0 and 12.9 ps

The SLVT swap gave the 28.3 ps of insertion margin that it was made for, but the skew rose by 8.2 ps at SS and 13.3 ps at FF, since the earliest registers moved in by 34.8 ps and the latest by 26.6 ps. The likely cause is that the clock gates stayed LVT while the buffers that balance the gate tree against the free registers became SLVT, so the two kinds of branch no longer match; the branches have not been traced. Only 2.4 ps of the 80 ps skew limit is left.

Lane clock distortion
---------------------

Run trace-2 read the lane clocks on route-10's extracted database without derates (``make trace-clock``). Largest spread at the lane flops, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - route-10, lane 0 and lane 1
     - route-9 (trace-1)
   * - SS, late arrivals
     - 1.8 and 3.3 (the lane 0 range runs from -0.6)
     - 28.5 and 32.6
   * - FF, early arrivals
     - 8.4 and 7.1
     - 6.5 and 6.8

At SS the stage did what it was made for. At FF the distortion is slightly larger than on route-9, because the stage sized the cells for SS alone, and FF now sets the shortest phase. The next attempt must weigh both corners.

Switchover simulation
---------------------

Run switch-5 is ``make switch-sim`` inside route-10's ``make signoff``, on its netlist, database and SPEF, at SS and FF, runs A, B and C. Every run ends in ``PASS switch_sim_tb``: 24 of 24 switches restart on the expected frame with no data error (at FF run B, switch 3 again leaves frame 18 in the old option and restarts at frame 20, as the testbench allows). The target fails on the ``STRICT`` lines alone:

::

   [2500.487 ns] ss-A: steady option 10, largest duty-cycle distortion 10.0 ps at u_lane_mux1.u_test_mux/Y (mux output) (shortest phase 1.3463 ns)
   [2500.487 ns] ff-A: steady option 10, largest duty-cycle distortion 10.0 ps at u_lane_tx1.word_ctrl[2]_reg/CLK (SDFHx1_ASAP7_75t_L) (shortest phase 1.3463 ns)
   STRICT ss-A: 259970 phases under 1.3560 ns, shortest 1.3463 ns, largest steady duty-cycle distortion 10.0 ps
   STRICT ff-A: 327752 phases under 1.3560 ns, shortest 1.3463 ns, largest steady duty-cycle distortion 10.0 ps

These lines are as switch-5 printed them, when the check compared against 1.3560 ns. It now compares against half the option-10 period, 1.3563365 ns, less one 1 fs step of the simulator (runs/switchover.rst, switch-7); both shortest phases miss that limit too.

The shortest phase is 1.3463 ns at both corners, against 1.3233 ns at SS and 1.3473 ns at FF on route-9 (switch-4): the worst case over both corners went from 33.0 to 10.0 ps of distortion, and the plain rule is still missed. At SS what is left sits at the lane 1 mux output (the trace reads 10.6 ps there and at most 3.3 ps at the flops, whose pairs take it back); at FF it sits at the flops. ``make signoff`` therefore ended ``make signoff: a check failed``, on the clock slew of the sign-off run and on ``switch-sim``, after 3 h 30 min in all.

Hand-off
--------

handoff-4 ran ``make handoff HANDOFF_RUN=route-10`` in route-10's clone beside signoff-full-5, with every flow stage up to date by its hash: ``handoff-check: 88 passed, 0 failed`` in 8 min 38 s. The views read setup +8.12 ps at SS, hold +19.80 ps at SS and +6.25 ps at FF in every mode (``build/handoff/reports/summary.txt``).

Next
----

Before the candidate can be released: the ECO stage must hold register clock pins to 60 ps at TT; the ``core_clk`` skew margin (2.4 ps) wants the gate copies and the buffers that balance them in the same threshold voltage, or the swap limited to the levels above the leaves; the lane clock stage must weigh FF as well as SS and reach the mux outputs; and ``make ir-sweep`` must show the denser grid within 3% at every offset. The flow wiring of the candidate, kept out of main's stages, is: ``flow/clock_tree.tcl`` sources ``flow/clock_tree_vt.tcl`` and swaps the ``core_clk`` tree after the macro buffers (``CTS_CORE_TREE_VT`` SL); a ``lane_duty`` stage between ``scan_reorder`` and ``cts_setup`` runs ``flow/lane_duty_stage.tcl``, and ``flow/cts.tcl`` loads its checkpoint; ``PDN_M8_PITCH`` 10.8 and ``PDN_M8_OFFSET`` 4.6.
