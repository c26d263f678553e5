Sign-off of the routed database
===============================

``signoff run signoff/meldorf_iwf.toml --record`` on the routed, filled database and GDS of route-5 (commit eea61a9, the flow's stages unchanged since 903e4a8 apart from the fill list), 8 jobs, 59 minutes. Run signoff-full-1 wrote ``runs/signoff.csv``. Every check ran, in all three modes and at SS, TT and FF.

Verdict of signoff-full-1: SIGNOFF FAIL. Fourteen checks passed on the design and failed only on their item ``pending/*``, because ``signoff/pending`` still held rows written before the routed database existed (equiv, structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, record). Five checks are open on design misses. ``signoff/pending`` now lists these five only (commit c0c3d65). Run signoff-full-2, ``signoff run signoff/meldorf_iwf.toml`` without ``--record`` at c0c3d65 on the same database, ended SIGNOFF OPEN: 24 checks passed, ``record`` among them (the figures within 2% of runs/signoff.csv), the five open ones failed only on what their pending rows name, and antenna, frozen, rebuilt, levels and faults were not applicable. It took 71 minutes beside a CI dry run.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-full-1
   * - lock, design, size, sdc, constrained, exceptions, goals
     - pass
   * - bench, coverage, mutants
     - pass: 19 of 19 items, ``iq_words_per_frame`` 90; 99.5% of lines and 99.1% of branches; 86.7% of all mutants and 85.0% of control mutants killed
   * - gatesim
     - pass, 22 of 22 items
   * - equiv, structure, crossings
     - pass on the design (items other than ``pending/*``)
   * - placement, macros, grid, routing, antenna
     - pass on the design; 0 router violations; the kit has no antenna rules
   * - drc
     - pass on the design: 0 violations in the 90 windows of 450 that the deck ran on; 38,458 markers in 20 rules that stock blocks break too, which the check does not judge
   * - lvs
     - pass on the design: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins; the macros are black boxes with their LEF pins
   * - power, corners, parasitics
     - pass on the design: 62.76 mW on the workload at 904.2 ps (48.85 mW of it in the macros, from their Liberty view)
   * - rtl
     - open: 5,748 of 15,890 registers differ from the RTL
   * - slack
     - open: setup -5.3 ps at SS in ``func_opt10`` and ``func_opt7``; hold -2.2 ps at FF in every mode
   * - clocks
     - open: ``core_clk`` port skew at SS 50.9 ps against 45.2 ps
   * - electrical
     - open: 41 pins over the 0.32 ns slew limit at SS
   * - ir
     - open: 5.99% on VDD, 5.80% on VSS, against 3%
   * - record
     - wrote 14 figures (``--record``); failed only on its stale pending row

Figures recorded: die 43,480.7 um2, core 41,673.2 um2, 82,702 placed cells, 12,917 um2 of cells, 58.5% utilisation with the macros, 730,374 um of wire, 1,024,492 vias, setup -5.294 ps, hold -2.197 ps, 120,613 timed endpoints.

Timing, worst slack by mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func_opt10
     - -5.3
     - +142.3
     - +195.8
     - +12.4
     - +5.8
     - -2.2
   * - func_opt7
     - -5.3
     - +142.3
     - +195.8
     - +12.4
     - +5.8
     - -2.2
   * - scan_shift
     - +250.2
     - +1,104.1
     - +1,348.2
     - +12.4
     - +5.8
     - -2.2

The setup misses are 11 endpoints with -32.5 ps in all; the worst runs from ``u_regs.ctx_enable[7]`` to ``u_scheduler.g_ctx[4].left_q[4]``. The hold miss is one path, ``scan_in[14]`` to the SI pin of ``u_regs.ctx_air_time[67]``, in every mode. The flow's own timing of the extracted database had read -5.3 ps setup and +5.7 ps hold; it loads the modes with ``-mode``, which times the port paths from the clock edge, so it did not show the port's hold miss. Neither has been repaired on the routed database.

Design review figures from this run. DR7, hold on the shift paths at FF: -2.2 ps on one path from the ``scan_in[14]`` port, 1 of 51,047 endpoints in ``scan_shift``; every register-to-register shift path meets hold. DR8, insertion at SS: the macro clock pins at the south end of the pair channels are reached at 389.6 to 399.2 ps (a probe script on the final database and SPEF, ``func_opt10``, 5% late derate; not committed), and the latest ``core_clk`` register at 440.4 ps (own-clocks, runs/own_checks.rst), both past 350 ps.

Electrical. The slew misses are 0.384 ns at most (u_buffer_manager._9756_/C), on buffer manager nets and on the scan enable's branches to ``u_regs`` registers (SE pins up to 0.342 ns). 9 pins miss at TT and 18 at FF. They come from the routed wires' resistance, which the estimates at global route left out; repair_design has not run on the extracted database.

IR drop. Static drop with the feed points of ``signoff/power_sources.toml`` (40 points on the M9 straps, 32.4 um pitch): average 19.4 mV (2.8%), worst 41.9 mV (5.99%) on VDD at the east pair's macro. The drop over the die, worst percentage in 25 um squares, north at the top (read from ``ir/VDD.voltage.csv`` of the run):

::

    1.5  1.5  1.5  1.7  2.0  2.5  2.5  2.2  2.0  1.9
    1.6  1.8  1.8  1.9  2.0  2.3  2.4  2.5  2.1  1.9
    2.2  2.8  2.8  2.9  3.1  2.9  2.7  2.6  2.5  2.5
    3.1  4.0  4.3  5.2  4.8  4.8  4.8  4.4  5.2  5.6
    3.8  4.6  4.9  5.5  5.3  5.3  5.3  5.1  5.5  6.0
    4.9  5.2  5.0  5.6  5.6  5.8  5.7  5.9  5.6  6.0
    4.4  4.8  5.0  5.6  5.5  5.5  5.5  5.4  5.6  6.0

The south half, where the eight macros draw 48.85 mW of the 62.76 mW, is over the limit everywhere; the north half, with the logic, is under 2.5%. The grid over the macro rows has to carry each macro's 6 mW, and is the change that the ir check asks for. It needs a new power grid and so a new run from the grid stage.

RTL check. The points file lists 2,396 RTL registers and 790 netlist registers without a partner, mostly the bits of the buffer manager's ``head_word``, ``next_word`` and ``last_word`` (eight contexts of 128 bits each), which synthesis names in two rows of 512 bits (``head_word[0][128]_reg`` holds a bit of context 1), and the bits of the four clock-crossing FIFO memories (``mem``). Equivalence with the synthesized netlist passes, so the layout does not change the logic; the naming is synthesis's, and has not been changed.

signoff-full-3 on route-8
-------------------------

signoff-full-3 ran ``signoff run signoff/meldorf_iwf.toml --record -j 14`` in route-8's clone at a064660, in 51 min 51 s, with an empty pending list. The clone has no lock folder beside it, so ``lock`` read N/A there; ``signoff lock`` in the project's own checkout gives LOCK PASS. It wrote ``runs/signoff.csv``.

::

   SIGNOFF FAIL meldorf_iwf (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           0 of 2 items passed, 2554 s
           fail drop/VDD: 3.2883 % (at most 3), 23 mV at clkbuf_3_4_0_net8372 (178.47, 68.85)
           fail drop/VSS: 3.1089 % (at most 3), 21.8 mV at clkbuf_3_4_0_net8372 (178.47, 69.12)
   figures: setup_slack_ns=0.008821 hold_slack_ns=0.006571 power_mw=40.971 wire_length_um=6.778e+05 die_area_um2=43481

Every other check passed: slack, clocks, electrical, corners, parasitics, sdc, constrained, exceptions, crossings, equiv, rtl, structure, size, gatesim, design, bench, coverage, mutants, placement, macros, grid, routing, power, drc, lvs, goals. Three earlier runs on the same database fixed the configuration before it: the first ``make signoff`` stopped in ``crossings`` (the scan_shift entries named the clock gates only by their ``clknet_*`` names, not the core_clk gates' copies), and runs of ``--only slack,clocks,electrical,crossings`` and of the first full run showed ``rtl``, ``slack``, ``electrical`` and ``clocks`` passing under their old pending rows from route-5, which were then removed. The ``ir`` row was removed too, on the expectation that the closer M7 pairs had fixed the drop; they had not, so this run reads FAIL where it would have read OPEN, and ``ir`` is back on the pending list.

The drop over the die, worst percentage of 0.7 V in 25 um squares, north at the top (read from ``ir/VDD.voltage.csv`` of the run):

::

   y\x     0    25    50    75   100   125   150   175   200   225
    150  1.03  1.13  1.21  1.14  1.34  1.64  1.67  1.82  1.71  1.19
    125  1.14  1.30  1.46  1.35  1.38  1.49  1.60  1.81  1.64  1.58
    100  1.38  1.81  1.65  1.65  1.67  2.00  1.68  1.76  1.65  1.61
     75  1.79  2.56  2.46  2.61  2.31  2.58  2.23  2.50  2.53  1.74
     50  2.04  2.84  2.73  2.07  2.52  2.57  1.95  3.29  2.00  1.96
     25  2.26  2.72  2.69  2.29  2.69  2.89  2.44  2.78  2.41  2.15
      0  1.87  2.12  2.22  2.18  2.17  2.22  2.68  2.50  1.94  1.85

The drop stays above 2% over the whole band of the macro rows and the logic just north of them (y below 100 um), and peaks at 3.29% in one square at the north end of the east pair's channel, where ``core_clk`` branch buffers sit. route-5 read 3.32% and 3.21% (ir-0), so the M7 pairs at most 5 um apart gained 0.03 and 0.10 points. The supply of the south band from the M9 feed points down to M7 is the next thing to size; it has not been changed yet.

signoff-full-4 on route-9
-------------------------

signoff-full-4 is the sign-off run inside route-9's ``make signoff``: ``signoff run signoff/meldorf_iwf.toml --record -j 14`` in route-9's clone at 89c8d81, with an empty pending list and the lock folder beside the clone, from 15:37 to 16:12 (35 min 14 s, with handoff-3 running beside it). It wrote ``runs/signoff.csv``.

::

   SIGNOFF PASS meldorf_iwf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1907 s
           pass drop/VDD: 1.8226 % (at most 3), 12.8 mV at clkbuf_3_4_0_net8372 (178.47, 68.85)
           pass drop/VSS: 1.78 % (at most 3), 12.5 mV at clkbuf_3_4_0_net8372 (178.47, 69.12)
   PASS  slack        66 of 66 items passed, 1590 s
           setup/func_opt10/SS: 0.017382 ns, u_buffer_manager.offset[3][1]_reg/QN to u_framer1.e1_odd[13]_reg/D
           hold/func_opt10/FF: 0.006841 ns, u_buffer_manager.u_pool_write.msg_half[56]_reg/QN to ...wr_data[120]_reg/D
   PASS  clocks       78 of 78 items passed, 2450 s
           port_skew/func_opt10/SS/core_clk: 0.028699 ns (at most 0.045211), 0 of 80 port registers over
   PASS  electrical   19 of 19 items passed, 1587 s
           slew/func_opt10/SS: 0 pins over; worst u_buffer_manager._7908_/B2 0.2955 ns (at most 0.32)
   PASS  power        8 of 8 items passed, 1772 s
           total: 40.98 mW on the run test=workload_opt10, mode func_opt10, corner TT
   figures: setup_slack_ns=0.017382 hold_slack_ns=0.006841 power_mw=40.977 wire_length_um=677777 die_area_um2=43480.7

Every check passed: lock, size, structure, design, equiv, crossings, lvs, placement, rtl, grid, bench, coverage, macros, parasitics, electrical, slack, corners, drc, gatesim, mutants, power, ir, routing, exceptions, clocks, constrained, sdc and goals. Setup and hold are the same in ``func_opt10`` and ``func_opt7`` at every corner, and ``scan_shift`` has +1.061 ns of output setup at SS. Of the 40.98 mW, 24.85 mW are in the eight macros (3.1 mW each from their Liberty view), 6.84 mW in the clock network and 1.13 mW leakage. The checks' own notes stand as in the earlier runs: the macros' paths and power are estimates from a typical-only view, the activity has no glitch power, and one set of RC rules serves both corners.

IR drop. The drop over the die, worst percentage of 0.7 V in 25 um squares, north at the top (read from ``ir/VDD.voltage.csv`` of the run):

::

   y\x     0    25    50    75   100   125   150   175   200   225
    150  0.55  0.58  0.66  0.57  0.72  1.01  1.05  1.19  1.08  0.57
    125  0.38  0.48  0.61  0.49  0.52  0.56  0.72  0.93  0.67  0.64
    100  0.41  0.79  0.57  0.56  0.57  0.88  0.57  0.67  0.63  0.55
     75  0.58  1.22  1.10  1.24  0.92  1.19  0.87  1.09  1.16  0.55
     50  0.62  1.32  1.26  0.54  0.98  1.03  0.40  1.82  0.48  0.46
     25  0.72  1.20  1.15  0.70  1.10  1.30  0.89  1.23  0.88  0.60
      0  0.30  0.49  0.52  0.51  0.49  0.57  1.03  0.86  0.35  0.26

Against signoff-full-3 on route-8 the drop fell from 3.29% to 1.82% on ``VDD`` and from 3.11% to 1.78% on ``VSS``, and the band of the macro rows, above 2% everywhere before, now reads 0.3% to 1.3% outside the one square that holds the worst point. That point is the same ``core_clk`` branch buffer as before, at (178.47, 68.85), just north of the macro row between the pairs of banks 4-5 and 6-7, where the M1 and M2 rails under dense clock and buffer manager cells carry most of what is left. The only change to the grid is the M8 offset: the straps now run on the feed-point rows, so the feed current no longer runs 11 to 21 um along M9 to reach M8 (Meldorf-IWF design plan, section Power). The figure matches run ir-exp-1 (1.86% and 1.81% on route-8's database with the same grid) within 0.04 points.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
   * - ir-0 (route-5)
     - one M7 pair a gap, M8 4 um in
     - 3.32%
     - 3.21%
   * - signoff-full-3 (route-8)
     - M7 pairs at most 5 um apart, M8 4 um in
     - 3.29%
     - 3.11%
   * - signoff-full-4 (route-9)
     - M7 pairs at most 5 um apart, M8 on the feed rows
     - 1.82%
     - 1.78%

release-check-1 on route-9
--------------------------

release-check-1 ran ``signoff run signoff/meldorf_iwf.toml --release -j 14`` with its own output folder in route-9's clone at 89c8d81, whose ``runs/signoff.csv`` was the one signoff-full-4 had just written (the same file as on main), from 16:40 to 17:14 (34 min). It judges route-9's database against the release bars, with nothing pending:

::

   SIGNOFF PASS meldorf_iwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s

Every check of signoff-full-4 passed again with the same figures, and ``record`` compared them with ``runs/signoff.csv``. This run is a check of the release bars, not a release: release 1.0 also asks for a passing switchover simulation, and ``make switch-sim`` still fails on the plain pulse rule (runs/switchover.rst, switch-4).
