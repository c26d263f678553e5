Failing inputs on route-9
=========================

Run fails-9 ran each target that shows a project check failing on a broken input, against route-9's final database, netlist, SPEF, sign-off bench results and hand-off views, in route-9's clone at d385e99 (the testbench and checks of route-9, with documents only changed). Each target passes only when its check fails on the broken input and names the broken item. Logs were read in full; the lines below are copied from them.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken input
     - Result on route-9
   * - ``make own-checks-fails``, first run
     - one signal wire up one M7 track inside a kept stripe
     - **failed**: ``own-checks-fails: m7_used passed``. route-9 keeps 1,264 free M7 tracks where 1,258 are needed, so one used track left 1,263 and the floorplan check rightly passed. The broken input was too weak for this layout; the target stopped there, so its later items did not run
   * - ``make own-checks-fails``, second run, with the broken input strengthened
     - a signal wire up every track of the second kept stripe (158 tracks); the rest as before
     - passes: every item caught (below)
   * - ``make scan-sim-fails``
     - two scan-in connections of chain 5 swapped in a copy of the netlist
     - passes: chain 5 caught and no other chain blamed
   * - ``make xprop-sim-fails``
     - the reset simulation run with the resets never asserted
     - passes: outputs unknown at 300 ns caught
   * - ``make switch-sim-fails``
     - lane 0's option-10 enable synchronizer bypassed in a copy of the netlist, SS, run B (``cpri_clk_7`` 400 ps behind)
     - passes: 40 short-pulse failures on lane 0, none on lane 1
   * - ``make handoff-fails``
     - the LEF abstract cut in half, and pin ``pll_freq_update`` taken out of the ``func_opt7`` TT model
     - passes: both named, no other view failed

The first run's miss is kept here as it happened. The break of ``m7_used`` was changed in ``flow/break_own_checks.tcl`` to fill a whole kept stripe, which no layout that meets the one-third rule can absorb, and the check itself did not change.

::

   own-checks-fails: m7_used caught
   MISS m7_free_tracks         1106 of 3774 M7 tracks free (29.3%), 1258 needed, 158 kept tracks used, 98 nets on M7
   own-checks-fails: slvt caught
   MISS slvt_share             32407 of 79525 cells SLVT (40.75%), limit 32%
   own-checks-fails: tight_clocks caught
   MISS clock_skew             func_opt10 slow core_clk: 13376 sinks, arrival 278.9 to 348.3 ps, skew 69.4 ps, limit 1 ps (earliest u_classifier.ev_rx_frame[0]_reg/CLK)
   MISS insertion              func_opt10 slow core_clk: 348.3 ps at u_egress0.mem[7][35]_reg/CLK, limit 1 ps
   MISS clock_slew             func_opt10 slow core_clk: 1337 nets, worst 90.4 ps at clkbuf_leaf_88_net8372/A, limit 5.0 ps (SDC clock path)
   own-checks-fails: failed_bench caught
   MISS bench_run              test=workload_opt7: [1000] %Error: iwf_framer.sv:210: Assertion failed in meldorf_iwf_tb.dut.u_framer1: lane 1 word missed its FIFO write, sign-off item pass
   own-checks-fails: the gate count line is accepted
   own-checks-fails: few_cells caught
   MISS placed_cells           72346 placed cells without taps, fills and decaps, -12.8% from the planned 83000 (74700 to 91300)

   scan-sim-fails: the broken chain was caught
   FAIL chain 5 (core_clk): 580 flops traced in the netlist, 581 in the chain report
   FAIL scan_shift_tb: 3 failures, 1 of 32 chains with wrong bits

   xprop-sim-fails: the missing reset was caught
   FAIL cpri1_tx_ctrl is unknown at 300.000 ns

   switch-sim-fails: the bypassed synchronizer was caught
   [4083.526 ns] FAIL lane 0 pulse: u_egress0.rd_gray[3]_reg/CLK (SDFHx1_ASAP7_75t_L)  low phase of 0.9323 ns ends at 4083.526 ns, 1.3283 ns in steady running

   handoff-fails: the broken view was caught
   MISS lef_read               build/handoff_broken/meldorf_iwf.lef: ODB-0292
   MISS lib_pins_func_opt7_TT  481 pins for 482 ports, 1 missing pll_freq_update, 0 extra, 0 of another direction

The pulse limit at half the option-10 period
--------------------------------------------

``make switch-sim-fails`` gained a second part, which shows the ``STRICT`` limit of the switchover simulation failing on a phase between the 1.356 ns it used to compare against and half the option-10 period, 1.3563365 ns. Every arc and wire of a copy of the SS delays takes the smaller of its rise and fall delays, so that the lane clock pins see the source's duty cycle. A run with a 50% ``cpri_clk_10`` must then count no short phase, and a run with a 1.3562 ns high phase must count phases with the shortest at 1.3562 ns. Run switch-7 ran the target on the netlist of base-12's detailed route (a clean rebuild of release 1.1's flow up to that stage, runs/single_route.rst), before the ECO, so its timing differs a little from a final netlist (Option switchover simulation, switch-7).

.. list-table::
   :header-rows: 1

   * - Part
     - Broken input
     - Result in switch-7
   * - bypassed synchronizer
     - lane 0's option-10 enable synchronizer bypassed, SS, run B
     - passes: 212 short-pulse failures, the 40 printed all on lane 0
   * - even delays, control
     - none, a 50% ``cpri_clk_10``
     - passes: no phase counted, the shortest 1.356336 ns
   * - even delays
     - ``cpri_clk_10`` high for 1.3562 ns
     - passes: 247,828 phases counted, the shortest 1.356200 ns

::

   STRICT ss-even-half: 0 phases under 1.3563365 ns less 1 fs, shortest 1.356336 ns, largest steady duty-cycle distortion 0.0 ps
   STRICT ss-even-short: 247828 phases under 1.3563365 ns less 1 fs, shortest 1.356200 ns, largest steady duty-cycle distortion 0.1 ps
   switch-sim-fails: the bypassed synchronizer was caught
   switch-sim-fails: the 50% source on even delays counts no short phase
   switch-sim-fails: the 1.356200 ns high phase was caught
   switch-sim-fails: each broken input was caught and the control passed

The target took 4 min 52 s, with its three runs at once. The other failing-input targets were not run again.
