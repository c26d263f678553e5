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
