Release 1.2 full run (route-12)
===============================

Run route-12 is one ``make signoff`` from an empty build folder on a clean clone of a92c586, the release 1.2 candidate flow, with ``build/`` linked to an empty cache folder and the committed 8 threads. It started at 17:40:35 and was not stopped or restarted. Other work shared the machine: bench builds and simulations of up to five compilers from global placement through the ECO, and from 18:24 to 18:41 a sign-off run at 14 jobs in another clone, started by a dry run of ``make -n gds signoff ci`` there (make executes a recipe line that calls ``$(MAKE)`` even under ``-n``). The stage times from global placement to the detailed route are therefore longer than an idle machine gives.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-12
     - route-11
   * - synthesis, floorplan, grid, scan replacement
     - 3 min 39 s
     - 2 min 41 s
   * - global placement, scan stitch, placement
     - 20 min 17 s
     - 13 min 19 s
   * - clock trees, scan reorder, lane clock cells, clock slew (new), setup repair, hold repair
     - 11 min 14 s (``clock_slew`` 2 min 21 s)
     - 7 min 38 s
   * - global route with repair, hold on the global route (new)
     - 14 min 57 s
     - 8 min 32 s
   * - detailed route
     - 60 min 39 s
     - 52 min 49 s
   * - to the end of the detailed route
     - 1 h 50 min 46 s
     - about 1 h 25 min
   * - ECO repair and hold, before routing
     - 10 min 28 s
     - (in the ECO's 67 min 9 s)
   * - ECO routing
     - 1 h 58 min in four attempts, then the stage failed
     - full reroute, and the hold fix stage's 90 min 28 s

The clock slew stage changed 41 leaf drivers and left the worst register clock pin at 38.8 ps at TT on the placement estimate, against its 39 ps target, as in slew-stage-1 on trial-12's tree (runs/single_route.rst). Global route used 23.77% of the resources with no overflow. On its wires setup read +9.0 ps and hold -8.7 ps before the hold sessions (trial-12b: +9.8 ps). The detailed route left 25,605, 2,823, 1,755, 36, 5, 1, 1 and 0 violations after iterations 0 to 7, with a peak of 32.0 GB.

Hold buffers by step
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - scan_shift
     - func_opt10
     - func_opt7
     - in all
   * - after the clock trees (15 ps margin on the placement estimate)
     - 4,613
     - 11
     - 0
     - 4,624
   * - on the global route's wires (flop 13, port 16, macro 19 ps)
     - 116
     - 4
     - 0
     - 120
   * - ECO on the extracted detailed route (8 ps)
     - 1
     - 13
     - 0
     - 14

The ECO's hold steps added 14 buffers, against 301 in route-11's ECO and hold fix stage together and 10 in trial-12. Ten of the 13 in ``func_opt10`` stand in one group 50 to 67 um up the die at x = 93 to 96 um. The ECO's repair on the extracted routing found 22 nets over the 20% slew margin and inserted 29 buffers on 18 of them, resized 6 cells, and swapped one cell's Vt for the one setup endpoint under its 10 ps margin: 35 cells in all, 29 of them new, and 60 nets to route.

ECO routing and DRT-1231
------------------------

The ECO routes only the changed nets, and on DRT-1231 clears the named pins' nets and starts again from its unrouted database, at most four times.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Time
     - Stopped on
     - Distance to the nearest changed cell
   * - 1
     - 9 min 56 s, in iteration 0
     - ``u_regs.port_count[255]_reg/SI``
     - 41.3 um
   * - 2
     - 35 min 13 s, in iteration 2 (760 and 423 violations after iterations 0 and 1)
     - ``u_parser0.size[4]_reg/SE``, ``u_ingress1.mem[5][5]_reg/SI``
     - 46.1 and 50.8 um
   * - 3
     - 36 min 22 s, in iteration 2 (774 and 423)
     - ``u_ingress0.mem[14][39]_reg/D``, the pin that also stopped trial-12's first attempt
     - 49.7 um
   * - 4
     - 36 min 56 s, in iteration 2 (776 and 417)
     - ``u_ingress1.mem[5][3]_reg/SE``
     - 46.9 um

Run drt-1 read the stopped pins on the detailed route's database and on the ECO's unrouted one. Every one is a pin of an ``SDFHx1`` flop with one preferred access point stored by the detailed route, on a net the ECO had not changed, and no changed cell lies within 40 um of it. The ECO's own pin access covered the whole block (650 unique instances) and reported no standard cell pin without an access point. The router then stopped in a later iteration, after ripping up those untouched nets around its violations. The first iteration left 760 violations for 60 changed nets, so the router disturbed routing across the die, not only near the changes.

Run reroute-1 then read the detailed route's database in a session of its own and ran ``detailed_route`` on it with the ECO's layers and nothing changed, not a cell and not a wire. It reported 158 violations at 30% of the first iteration and stopped on DRT-1231 at ``u_regs.port_count[255]_reg/SI``, the pin that stopped the ECO's first attempt, about 8 min into routing:

.. code-block:: text

       Completing 30% with 158 violations.
   [ERROR DRT-1231] Pin u_regs.port_count\[255\]_reg/SI does not have access point
       Completing 40% with 158 violations.

The stops therefore do not come from the ECO's changes or from where its new cells stand. A clean routing, written by the detailed route stage and read back, is not clean to the router that reads it: it finds violations across the die, rips up untouched nets to mend them, and then finds no access point on some single-access-point flop pins. Clearing the stopped pins' nets cannot fix that, and trial-12's second attempt routing clean was chance.

Run reroute-2 repeated reroute-1 with ``detailed_route -no_pin_access``, so that the router kept the access points stored in the database instead of computing them again. It read the same 158 violations at 30% of the first iteration and reported DRT-1231 at the same pin, and was then stopped, so the recomputed pin access is not the cause either. What in the read-back routing the router takes for violations has not been found.

After the fourth attempt the stage stopped as it is written to, with ``eco: routing still stopped on DRT-1231 after 4 attempts``, and ``make signoff`` ended at 3 h 59 min 44 s:

.. code-block:: text

   == eco: routing attempt 4 ended in 2216 s
   == eco: attempt 4 stopped at u_ingress1.mem\[5\]\[3\]_reg/SE without an access point
   stage eco: FAILED after 7737 s, see build/flow/logs/eco.log

The ECO took 2 h 8 min 57 s, 1 h 58 min of it in the four routing attempts, against route-11's 67 min ECO with its full reroute. Release 1.2 is therefore not declared, and main returns to release 1.1's flow (below).

Most of the ECO's changes answer its margins rather than sign-off's bars: the 20% slew margin (22 nets), the 10 ps setup margin (one Vt swap, which needs no routing) and the 8 ps hold margin (14 buffers). Whether the detailed route met the bars themselves was not read, since the stage stops before its own check.

What was not run
----------------

The ECO's check, finish, GDS, the sign-off run, the own checks, ``scan-sim``, ``xprop-sim``, ``switch-sim``, ``make handoff``, the failing-input targets and ``make ir-sweep`` did not run on route-12, and its clock slew and hold were not read on an extraction. The ``core_clk`` insertion and skew of the new tree, and the clock power of its 41 changed drivers, were not read either.

Main back on release 1.1's flow
-------------------------------

Main's ``Makefile`` and the flow scripts that the candidate changed (``flow/config.mk``, ``cts.tcl``, ``eco.mk``, ``eco.tcl``, ``finish.tcl``, ``global_route.tcl``, ``hold.tcl``) are again release 1.1's, ``flow/eco_fix.tcl`` is back and ``flow/clock_slew.tcl`` is gone. The candidate stays at commit a92c586. Run revert-1 ran ``make detailed_route`` with the restored flow on base-12's build folder (release 1.1 rebuilt to the detailed route, runs/single_route.rst): every one of the 14 stages from ``synth`` to ``detailed_route`` reported ``up to date``, so their hashes are release 1.1's. The later stages' scripts are the files of release 1.1 (df6c259), unchanged.

What would be tried next
------------------------

* An ECO that has nothing to change, whatever the router does. The ECO skips routing when no cell changes, as the flow already does. Repairing slew and hold at the global route with margins wide enough for what route-12's ECO still found (22 nets over its slew margin, 14 hold endpoints under 8 ps at FF), and setup after the detailed route by Vt swaps only, which keep the footprint, would leave the routed design nothing that needs a new wire.
* Finding what the router takes for violations in the read-back routing. reroute-1 and reroute-2 stopped before writing a violation report, so the first test is a run that writes the first iteration's violations, with their layers, types and nets, before the stop. Since the router's own stored access points (reroute-2) give the same stop, the cause may lie in what the database keeps of the routing.
* ``detailed_route -min_access_points`` in both routings, since every stopped pin is an ``SDFHx1`` pin with one access point. Not tried.
