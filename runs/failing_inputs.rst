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
