Own sign-off checks
===================

Several targets of the Meldorf-IWF design plan are not measured by ``signoff``: the floorplan and scan targets on the final layout, clock skew, insertion delay and clock slew in every mode and corner, the SLVT share, the placed cell count and the gate-to-FIFO bound. The project measures them with four checks of its own. ``make own-checks`` runs all four and ends with a line ``own-checks: N passed, N failed``, and ``make signoff`` calls it after the sign-off run.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Measures
     - Report
   * - ``own-floorplan``
     - flow/check_floorplan.tcl
     - utilization at the floorplan (52%), outline (1.4:1), macro placement and orientation, pin sides, free M7 tracks, supplies, scan chains
     - own_floorplan.txt
   * - ``own-cells``
     - flow/check_cells.tcl
     - SLVT share of the standard cells, placed cells against 50,000
     - own_cells.txt
   * - ``own-clocks``
     - flow/check_clocks.tcl
     - skew, insertion delay and slew of every clock tree, three modes at SS and FF
     - own_clocks.txt
   * - ``own-gate-bound``
     - tests/check_gate_bound.py
     - bench runs and the gate events checked against the bound of seven core cycles
     - own_gate_bound.txt

Every report is written to ``build/flow/reports/``. It has one line per item, starting with ``ok`` or ``MISS``, and ends with ``misses: N``. A check exits with 1 on a miss and also when it cannot read its database, parasitics, constraints or logs, so a missing input never passes.

Running the checks
------------------

By default the checks read ``build/flow/final.odb``, ``build/flow/final.spef`` for both corners (the kit has one extraction rule set) and the bench logs of ``signoff run ... --only lock,design,bench`` in ``build/signoff/function``. You can point them elsewhere with make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``CHECK_DB``
     - ``build/flow/final.odb``
     - database of the floorplan, cell and clock checks
   * - ``SPEF_SLOW``, ``SPEF_FAST``
     - ``build/flow/final.spef`` for both
     - parasitics of each corner; an empty value estimates them from placement, and the report says so in a ``note:`` line
   * - ``BENCH_OUT``
     - ``build/signoff/function``
     - output folder of the bench run; ``make signoff`` passes ``build/signoff/full``
   * - ``OWN_THREADS``
     - 2
     - threads of each OpenROAD session

For example, ``make own-checks CHECK_DB=build/flow/cts.odb SPEF_SLOW= SPEF_FAST=`` checks the clock trees before routing.

Limits
------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - ``clock_skew``
     - 80 ps in every clock domain
   * - ``insertion``
     - 350 ps, and 400 ps for ``lane_clk0`` and ``lane_clk1``, measured from the ``cpri_clk_10`` or ``cpri_clk_7`` port through the lane mux
   * - ``clock_slew``
     - the SDC's ``set_max_transition -clock_path`` where one is set, and the Liberty ``max_transition`` of every pin
   * - ``slvt_share``
     - 32% of the placed standard cells (masters ending in ``_SL``)
   * - ``placed_cells``
     - 45,000 to 55,000 placed standard cells without taps, fills and decaps
   * - ``m7_free_tracks``
     - one third of the M7 tracks in the core (1,256 of 3,768)
   * - ``gate_events``
     - seven core cycles from a gate event to the egress FIFO

The floorplan check is the one that ``make check`` and CI run on the placed database. On a routed database it also counts the M7 tracks in the kept stripes that no signal wire or via touches, and one third of all M7 tracks must stay free that way.

Clock trees
~~~~~~~~~~~

The clock check runs one OpenROAD session for each mode and corner, two sessions at a time, because OpenSTA mixes the source latencies of generated clocks across corners when several are loaded. Each session reads the libraries of its corner (``SLOW_LIBS`` or ``FAST_LIBS``, with the one macro view in both), the mode's SDC with ``clock_tree_built`` set, so that every clock is propagated, and the corner's SPEF.

Each clock's tree is traced from its source through buffers, clock gates and the lane mux cells to the register clock pins, which are the flops (including those behind clock gates) and the macros' ``CLK`` pins. The arrival at each sink is the late arrival of its active edge with the SDC's derates, less the edge time at the source, so a lane clock's arrival includes the path from the CPRI port through the mux. Skew is the spread of these arrivals within one domain, and insertion delay is the largest of them. Slew is read at every pin of the tree.

The constraints set no ``set_max_transition -clock_path``, so every report says so and holds the clock pins to the Liberty ``max_transition`` (320 ps for the standard cells). Note that ``report_check_types`` leaves a clock-path limit out in this OpenROAD, so the check compares each tree pin's slew with such a limit itself.

Gate to FIFO
~~~~~~~~~~~~

The design plan (section Gate to FIFO) allows seven core cycles from a gate event to the egress FIFO. The framer asserts that every accepted lane-word step is written to the egress FIFO three cycles later (``WRITE_DELAY``), which with the input register and the FIFO edge is five core edges. The check reads that assertion from the RTL, the sign-off verdict of every bench run and each run's log (``BENCH PASS`` and no ``BENCH FAIL``, ``%Error`` or failed assertion). The bench prints no count of the gate events that it checked, so the check misses ``gate_events`` on both workload runs until each of them prints a line of this form before ``BENCH PASS``:

::

    [<time>] workload_opt10: gate events checked <lane 0 count> and <lane 1 count> within 7 core cycles

Both counts must be above zero. The bench cannot reach inside the design, so the count has to come from the gate openings that its own model predicts and its lane monitor checks.

Results
-------

The final database and its SPEF files did not exist while these checks were written. The checks were run instead on two databases of the main flow at this working tree, with parasitics estimated from placement: ``build/flow/place.odb`` after detailed placement, and a copy of ``build/flow/clock_tree.odb``, taken after clock tree synthesis and before the repair of the ``cts`` stage, which had stopped on an error. The gate check read the bench logs of a ``signoff run ... --only lock,design,bench`` of the same working tree (11 of 11 runs pass).

.. list-table::
   :header-rows: 1

   * - Check
     - place.odb
     - clock_tree.odb
   * - ``own-floorplan``
     - 92 ok, no miss
     - 92 ok, no miss
   * - ``own-cells``
     - 1 SLVT cell, ``placed_cells`` missed at 71,876
     - 517 SLVT cells (0.69%), ``placed_cells`` missed at 74,918
   * - ``own-clocks``
     - 93 ok, 51 missed (no clock tree)
     - 126 ok, 18 missed, all on ``core_clk``
   * - ``own-gate-bound``
     - ``gate_events`` missed on both workload runs
     - the same

The miss of ``placed_cells`` is expected, because the design is 44% to 50% above the plan's 50,000 cells at the lowest context count (see the run record First synthesis and the context count). ``m7_free_tracks`` found 1,256 of 3,768 tracks free (33.3%) on both databases, which have no routed wires yet.

The clock figures below are the worst over the three modes at the SS corner, which was the worse corner for each of them:

.. list-table::
   :header-rows: 1

   * - Figure
     - place.odb
     - clock_tree.odb
     - Limit
   * - core_clk skew
     - 966.5 ps
     - 273.7 ps
     - 80 ps
   * - core_clk insertion
     - 1,023.1 ps
     - 634.7 ps
     - 350 ps
   * - core_clk worst slew
     - 309.6 ps
     - 497.2 ps
     - 320 ps
   * - largest skew of the other domains
     - 438.4 ps (eth_rx_clk0)
     - 52.8 ps (eth_rx_clk0)
     - 80 ps
   * - lane_clk0, lane_clk1 insertion
     - 436.5 ps, 438.3 ps
     - 347.8 ps, 366.6 ps
     - 400 ps

On the clock tree database the ``core_clk`` tree misses all three limits, and the other seven domains meet them in every mode and corner. Some lines of its report:

::

    MISS clock_skew             func_opt10 slow core_clk: 13337 sinks, arrival 360.9 to 634.7 ps, skew 273.7 ps, limit 80 ps (earliest u_buffer_manager.hold_addr[9]_reg/CLK)
    MISS clock_slew             func_opt10 slow core_clk: 2227 nets, worst 497.2 ps at clkbuf_leaf_123_net8628_regs/A, limit 320.0 ps (Liberty)
    ok   insertion              func_opt10 slow lane_clk1: 366.6 ps at u_lane_tx1.tx_ctrl[2]_reg/CLK, limit 400 ps
    MISS gate_events            test=workload_opt10: the bench prints no count of checked gate events; ...

As a cross-check, ``report_clock_latency`` on the same database and mode gives the same latest ``core_clk`` sink (634.68 ps at ``u_buffer_manager.u_pair3.rd_side_reg/CLK``) and the same earliest one. Its skew pairs the early arrival with the late one and so reads higher (321.3 ps for ``core_clk``, 79.5 ps for ``eth_rx_clk0``). For the lane clocks it adds the mux path twice, once as source latency and once inside the network latency, so its totals must not be compared with the 400 ps limit.

Failing inputs
--------------

``make own-checks-fails`` feeds each check one broken input in ``build/checks`` and requires it to fail and to name the item. flow/break_own_checks.tcl makes the broken databases from ``CHECK_DB``. The target was run with ``CHECK_DB`` on each of the two databases and estimated parasitics, and every case was caught both times. The figures below are from the clock tree database:

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Missed item
   * - floorplan
     - one signal net routed on M7 up a track of a kept stripe
     - ``m7_free_tracks``, 1,255 of 3,768 free
   * - cells
     - two cells in five swapped to their SLVT twins
     - ``slvt_share``, 40.41%
   * - clocks
     - skew and insertion limits of 1 ps, and an SDC that adds ``set_max_transition -clock_path 5 [all_clocks]``
     - ``clock_skew``, ``insertion`` and ``clock_slew`` (SDC clock path)
   * - gate bound
     - the ``BENCH PASS`` of workload_opt7 replaced by a failed framer assertion
     - ``bench_run``, workload_opt7

The same target also adds the gate count line, with a made-up count of 10, to a copy of both workload logs and requires ``gate_events`` to pass, which shows that the check accepts the line above. That count is a test input and not a result.

CI's floorplan check (``CHECK_LEGAL=0`` on ``build/flow/scan_stitch.odb``) was run again with the changed script and a report of its own, and all items passed, ``m7_free_tracks`` included.

Not checked
-----------

- Nothing ran on ``final.odb`` or the extracted SPEF files, which did not exist yet, so no clock figure above is a sign-off result. The ``own-checks`` run on the final database is still to be done.
- The M7 wire count has seen only the one wire of the broken database, not a routed design.
- The gate bound was open until the bench printed its count of gate events; it now does (see below).
- ``placed_cells`` misses on every database so far and was not loosened, so ``make own-checks`` exits with 1 until the cell count or the target changes.
- ``own-gate-bound`` reads ``build/signoff/function`` by default; ``make signoff`` passes the full run's folder.

Run on the globally routed database
-----------------------------------

``make own-clocks own-cells CHECK_DB=build/flow/global_route.odb`` with no SPEF, so with parasitics estimated from placement, on the database of run route-1 (bbf4b69):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - core_clk at SS, every mode
     - arrival 334.3 to 426.0 ps over 13,337 sinks: skew 91.7 ps and insertion 426.0 ps, both missed (the latest sink is the clock pin of ``u_buffer_manager.u_pair3.u_bank1.u_macro``)
   * - core_clk at FF, every mode
     - skew 62.5 ps, insertion 256.4 ps, met
   * - lane_clk0 at SS
     - skew 6.7 ps, insertion 305.7 ps from the CPRI port, met
   * - other clocks, clock-pin slew
     - met in every mode and corner; worst clock-pin slew 83.9 ps at SS against the Liberty limit (the SDC sets no clock-path limit)
   * - SLVT share
     - 1,009 of 94,433 cells (1.07%), met
   * - placed cells
     - 94,433 without taps, fill and decap, 88.9% above 50,000, missed

Run on the database of route-4
------------------------------

``make own-cells own-floorplan CHECK_DB=build/flow/global_route.odb`` and ``make own-clocks`` on the same database with no SPEF, at 903e4a8. Each target stops at its first failing check, so the three ran one by one.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - core_clk at SS, every mode
     - arrival 345.5 to 444.4 ps over 13,337 sinks: skew 98.8 ps and insertion 444.4 ps, both missed (latest sink ``u_regs.ctx_start_seq[109]_reg``)
   * - core_clk at FF, every mode
     - skew 59.9 ps, insertion 260.6 ps, met
   * - lane_clk0 at SS
     - insertion 312.7 ps from the CPRI port, met
   * - other clocks, clock-pin slew
     - met in every mode and corner
   * - utilization, outline
     - 51.9% at the floorplan, core 241.54 x 172.53 um, 1.400:1, met
   * - M7 tracks
     - 1,264 of 3,774 free (33.5%), 1,258 needed, met
   * - scan chains
     - 32 chains, 741 flops at most, every one of the 16,586 scan flops on a chain, met
   * - SLVT share
     - 433 of 82,702 cells (0.52%), met
   * - placed cells
     - 82,702 without taps, fill and decap, 65.4% above 50,000, missed

Gate bound with the bench's count
---------------------------------

The workload runs now print the gate events that the framer checks (four containers a lane in each measured frame). ``make own-gate-bound BENCH_OUT=build/signoff/full_function`` on the bench of run signoff-function (bbf4b69) passes every item:

::

    ok   gate_events            test=workload_opt10: 240 and 240 gate events checked within 7 core cycles by workload_opt10, bound 7
    ok   gate_events            test=workload_opt7: 240 and 240 gate events checked within 7 core cycles by workload_opt7, bound 7


Run on the routed database (route-5)
------------------------------------

``make own-floorplan``, ``make own-cells`` and ``make own-clocks`` on ``build/flow/final.odb`` with its SPEF at eea61a9, then ``make own-gate-bound BENCH_OUT=build/signoff/full`` on the bench of run signoff-full-1. The floorplan and gate checks pass; the cell check misses ``placed_cells`` and the clock check misses ``core_clk`` at SS.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - core_clk at SS, every mode
     - arrival 327.8 to 440.4 ps over 13,337 sinks: skew 112.6 ps and insertion 440.4 ps, both missed (latest ``u_regs.ctx_start_seq[96]_reg``, earliest ``u_buffer_manager.u_pair3.rd_data[118]_reg``)
   * - core_clk at FF, every mode
     - skew 63.9 ps, insertion 259.3 ps, met
   * - eth_rx_clk0 and eth_rx_clk1 at SS
     - skew 45.2 and 45.1 ps, insertion 241.3 and 271.8 ps, met
   * - lane_clk0 and lane_clk1 at SS
     - insertion 294.3 and 305.2 ps from the CPRI ports through the mux (``func_opt10``), limit 400 ps, met
   * - cfg_clk, cpri_clk_10, cpri_clk_7
     - met in every mode and corner
   * - clock-pin slew
     - worst 69.0 ps at SS against the Liberty limit of 320 ps, met
   * - utilization, outline
     - 51.9% at the floorplan, 58.5% now with taps, scan and repair; core 241.54 x 172.53 um, 1.400:1, met
   * - M7 tracks
     - 1,264 of 3,774 free (33.5%), 1,258 needed, no kept track used, 304 nets on M7, met
   * - pin sides, scan chains
     - met; 32 chains, every one of the 16,586 scan flops on a chain
   * - SLVT share
     - 433 of 82,702 cells (0.52%), met
   * - placed cells
     - 82,702 without taps, fill and decap, 65.4% above 50,000, missed
   * - gate to FIFO
     - 240 and 240 gate events a lane in each workload run within 7 core cycles, every bench run passes, met

Routing made ``core_clk`` at SS a little faster at the end (440.4 ps in place of 444.4 ps) and spread it more (112.6 ps in place of 98.8 ps): the earliest sink is now a register in the east pair's channel, at 327.8 ps. The own failing-input targets (``own-checks-fails``) were not run again on this database.

Own checks on route-8
---------------------

``make own-floorplan``, ``own-cells`` and ``own-clocks`` ran on route-8's final database and SPEF in the release run's clone (2badf4a), after the sign-off run of the first ``make signoff`` had been stopped; ``own-gate-bound`` reads the bench runs of a full sign-off run and was run after signoff-full-3 (see the run table).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - core_clk at SS, every mode
     - arrival 283.0 to 350.8 ps over 13,376 sinks: skew 67.8 ps met, insertion 350.8 ps at ``u_regs.ctx_cont_len[19]_reg`` missed by 0.8 ps (cts-7 in runs/cts.rst: 346.6 ps with the port buffer in SLVT, not in the flow)
   * - core_clk at FF, every mode
     - skew 49.8 ps, insertion 222.9 ps, met
   * - eth_rx_clk0 and eth_rx_clk1 at SS
     - skew 32.0 and 31.4 ps, insertion 259.1 and 252.9 ps, met
   * - lane_clk0 and lane_clk1 at SS
     - insertion 265.4 and 288.3 ps from the CPRI ports through the mux (``func_opt10``), skew 9.9 and 12.1 ps, met
   * - cfg_clk, cpri_clk_10, cpri_clk_7
     - met in every mode and corner
   * - clock-pin slew
     - worst 93.2 ps at SS (``core_clk`` leaf), against the Liberty limit of 320 ps, met
   * - utilization, outline
     - 51.5% at the floorplan, 57.1% now with taps, scan and repair; core 241.54 x 172.53 um, 1.400:1, met
   * - M7 tracks
     - 1,264 of 3,774 free (33.5%), 1,258 needed, no kept track used, 100 nets on M7, met
   * - pin sides, scan chains
     - 480 pins, none misplaced; 32 chains of at most 582 flops, each on ``core_clk``, met
   * - SLVT share
     - 953 of 79,523 cells (1.20%), met
   * - placed cells
     - 79,523 without taps, fill and decap, 4.2% under the planned 83,000, met

The own-clocks miss is the only own check missed on route-8 (own-floorplan 92 items and own-cells 3 items pass, own-clocks 141 of 144). The failing-input targets were not run again on this database.

Own checks on route-9
---------------------

``make signoff`` in route-9's clone (89c8d81) ran ``make own-checks`` on route-9's final database and SPEF right after signoff-full-4, with ``own-gate-bound`` reading that run's bench. It ended ``own-checks: 4 passed, 0 failed`` (own-floorplan 92 items, own-cells 3, own-clocks 144, own-gate-bound 15).

.. list-table::
   :header-rows: 1

   * - Item
     - route-9
     - route-8
   * - core_clk at SS, every mode
     - arrival 278.9 to 348.3 ps over 13,376 sinks, skew 69.4 ps, insertion 348.3 ps at ``u_egress0.mem[7][35]_reg``, met
     - skew 67.8 ps, insertion 350.8 ps, missed by 0.8 ps
   * - core_clk at FF, every mode
     - skew 50.9 ps, insertion 223.1 ps, met
     - 49.8 ps, 222.9 ps
   * - eth_rx_clk0 and eth_rx_clk1 at SS
     - skew 31.5 and 31.4 ps, insertion 255.1 and 248.5 ps, met
     - 32.0 and 31.4 ps, 259.1 and 252.9 ps
   * - lane_clk0 and lane_clk1 at SS (``func_opt10``)
     - skew 10.0 and 12.9 ps, insertion 261.9 and 286.5 ps against 400 ps, met
     - 9.9 and 12.1 ps, 265.4 and 288.3 ps
   * - cfg_clk, cpri_clk_10, cpri_clk_7
     - met in every mode and corner
     - met
   * - clock-pin slew
     - worst 90.4 ps at SS (``core_clk`` leaf), against 320 ps, met
     - 93.2 ps
   * - utilization, outline
     - 51.5% at the floorplan, 57.1% placed; core 241.54 x 172.53 um, 1.400:1, met
     - the same
   * - M7 tracks
     - 1,264 of 3,774 free (33.5%), 1,258 needed, no kept track used, 97 nets on M7, met
     - 100 nets on M7
   * - pin sides, scan chains
     - 480 pins, none misplaced; 16,633 of 16,633 scan flops on 32 chains, each on one clock: 23 chains of 581 or 582 flops on ``core_clk``, two of 742 on each Ethernet clock, one of 85 on ``cfg_clk``, 103 on each lane clock and 4 on each CPRI clock, met
     - the same chains
   * - SLVT share
     - 995 of 79,525 cells (1.25%), met
     - 953 of 79,523 (1.20%)
   * - placed cells
     - 79,525 without taps, fill and decap, 4.2% under the planned 83,000, met
     - 79,523

With the SLVT port buffer, the latest ``core_clk`` arrival at SS is 2.5 ps earlier than route-8's and the earliest 4.1 ps earlier. cts-7 had read 346.6 ps with the same swap on a copy of route-8; route-9 built its own tree after the swap and reads 348.3 ps, 1.7 ps inside the limit. The route-8 record above gave its scan chains as "32 chains of at most 582 flops, each on core_clk"; that was wrong, since the Ethernet chains hold 742 flops and the small domains have chains of their own, as the row above gives. The failing-input targets were not run again on this database.
