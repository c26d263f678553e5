Lane clock duty-cycle distortion
================================

The requirements' pulse rule asks that no lane clock phase be shorter than half the option-10 period, 1.3563 ns. With a 50% source, a clock path whose rise and fall delays differ shortens one phase by the difference, the spread, and on route-9 the lane clock path's non-inverting cells each had a slower falling output: 32.6 ps at SS and 6.8 ps at FF at the lane flops (run trace-1, runs/clock_trace.rst). Run duty-1 made three attempts to reduce it, each as a scripted change to a copy of route-9's extracted database in a ``make trace-clock`` session (``flow/trials/lane_duty.tcl``), with the wires and parasitics of route-9. Each attempt searched cell sizes at SS for the least summed spread over one lane flop on each lane clock net, within 360 ps of insertion, 60 ps of skew and 60 ps of slew at the lane flops, and wrote its changes as a replay script. Each replay was then read in fresh sessions without derates, at SS with late arrivals and at FF with early ones, the values that the switchover simulation takes, and with the derates for the worst setup and hold slack.

Attempts
--------

Cells. Each cell of the lane clock paths, from the ``cpri_clk_10`` port buffer through the ``cpri_clk_10`` tree, the mux's ICG, OR2 and AO22 and the lane trees, took in turn the size and threshold voltage (LVT or SLVT) of its own function that gave the least spread. 32 cells changed, several buffers to BUFx2 or BUFx3, whose slower edges balance better.

Inverting mux output. The OR2 became a NOR2 and an inverter, and the AO22 test mux an AOI22 and an inverter, with both sizes searched. The first version put the new inverter after the mux under a new name, so the lane clocks' generated clocks, which the constraints define on ``u_test_mux/Y``, landed on the AOI22's inverted output. Its search read 2.1 ps, but the tool had lost the generated clocks' paths from their master (STA-1062), and its replay stopped on the constraints' check that a clock reaches every register inverted. That reading is void. The second version keeps the name ``u_test_mux`` for the new output inverter, so the generated clocks stay on a non-inverted pin, and gives the AOI22 the name ``u_test_mux_n``; the structure is built before the constraints are read and only the sizes are searched by swaps. It chose NOR2x2 (SLVT) with INVxp33, and AOI22x1 (SLVT) with INVxp33, for both lanes. The new nets between each inverting cell and its inverter have no extracted parasitics in these sessions, since the two cells share a site.

Inverter pairs. Each of the 25 BUFx12 on the paths (the ``cpri_clk_10`` tree and both lane trees) became two inverters, a new first inverter on the buffer's site and the buffer swapped to the second, with both sizes searched. Nearly every buffer took INVx13 then INVx6. A pair whose stages are sized apart is asymmetric in the opposite sense to the non-inverting cells ahead of it, so each pair takes back part of the spread that reaches it.

Results
-------

Spread in ps, the largest size over the 105 flops of each lane and at the two mux outputs (a negative spread shortens the high phase instead of the low one); lane insertion without derates at SS (own-clocks adds the 5% derate); setup and hold are the worst over every path of the design with the derates.

.. list-table::
   :header-rows: 1

   * - Attempt
     - SS, lane flops
     - SS, mux outputs
     - FF, lane flops
     - FF, mux outputs
     - Lane insertion and skew at SS
     - Setup SS, hold FF
   * - route-9 as built
     - 32.6
     - 22.1
     - 6.8
     - 5.3
     - 249.4 and 272.8, skew 9.6 and 12.3
     - +12.9, +6.8
   * - cells
     - 5.6
     - 10.4
     - 4.9
     - 4.7
     - 305.9 and 337.6, skew 11.3 and 22.0
     - +12.9, +6.8
   * - inverting mux output
     - 7.3
     - 0.9
     - 1.4
     - 0.2
     - 267.8 and 288.3, skew 9.6 and 12.3
     - +12.9, +6.8
   * - inverter pairs
     - 3.6
     - 7.9
     - 3.9
     - 3.3
     - 276.2 and 283.2, skew 6.9 and 12.4
     - +12.9, +6.8

The worst setup and hold slacks are those of route-9 in each case, as read in these sessions (signoff-full-4 read +17.4 ps and +6.8 ps): no lane path became the worst path. The ``cpri_clk_10`` sinks (the mux's enable flops) moved from 111.7 ps to 122.6 ps with the cells attempt and to 107.5 ps with the pairs, and stayed at 111.7 ps with the inverting output stage (SS, with the derates). The slacks of the lane domain alone were not read separately, and the copies were not legalized, routed or simulated.

The inverting output stage almost cancels the spread at the mux outputs, but the BUFx12 levels of the lane trees still add 8 ps at SS. Inverter pairs gave the least spread at SS and the least of the larger corner figure, 3.9 ps against 5.6 and 7.3, for little added insertion, so the next revision's flow takes them: a stage ``lane_duty`` after the scan restitch makes every buffer on the lane clock paths a pair of INVx13 and INVx6 and then runs the cells attempt's search over every cell of the paths, the new inverters included (Meldorf-IWF design plan, Lane clock path cells). Run route-10 carries it. Any spread above zero still leaves one phase short of half the option-10 period, so the plain rule stays missed by what is left, and only the switchover simulation of route-10 reads that.

Commands
--------

Each search ran in a copy of route-9's build folder, one thread a session, for example (``TRIAL_ATTEMPT`` cells, inverting_mux or inverter_pairs):

::

   TRIAL_ATTEMPT=inverter_pairs TRIAL_CHANGES=inverter_pairs.tcl make trace-clock OWN_THREADS=1 \
     TRACE_CLOCK=lane_clk1 TRACE_DERATE=0 TRACE_ECO_TIMED=flow/trials/lane_duty.tcl

The inverting output stage's search started from a replay of its structure (``TRIAL_REPLAY=inverting_mux_start.tcl`` with ``TRACE_ECO`` and ``TRACE_ECO_TIMED`` both set to the trial script). Each replay was read with ``TRIAL_REPLAY=FILE TRACE_ECO=flow/trials/lane_duty.tcl`` and ``TRACE_CORNER`` slow or fast, ``TRACE_DERATE=0`` for the spread, and ``TRACE_SLACK=1`` with the derates for the slacks. The replay scripts that the searches wrote are kept in ``runs/lane_duty/``.

In the flow
-----------

Two full runs carried the attempt. route-10 ran the pairs and then the cells search at SS on placement parasitics: the spread at the lane flops came to 3.3 ps at SS but 8.4 ps at FF (trace-2), and the switchover simulation read 10.0 ps at both corners (switch-5), so the search fitted SS at FF's cost. route-11 ran the pairs alone: trace-3 reads -10.3 to -6.5 ps at the lane flops at SS (the high phase now the shorter), 5.8 to 8.5 ps at FF, and 2.1 to 4.8 ps at the mux outputs (runs/route11.rst). The pairs were sized on route-9's loads, and on route-11's lane trees they take back more than the mux leaves at SS. Neither run brings the largest spread over both corners under route-10's 10.6 ps static reading. A stage that sized each pair for both corners would need the corners in separate sessions, since a session with both mixes the lane clocks' latencies, and has not been built.
