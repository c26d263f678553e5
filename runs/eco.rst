ECO runs
========

The ECO stage (``flow/eco.tcl``) repairs the routed database before fill. It extracts the wires with the kit's rules, repairs slew 20% under the 320 ps limit and setup in all three modes at SS, then hold one mode a session at FF with the mode's constraints read as sign-off reads them. Only new and resized cells are legalized, the others staying locked. The runs below cleared only the nets whose pins changed or moved, and a pin that the router could not reach (DRT-1231) had its net cleared too before routing started again. Since 31ffed8 the stage removes every signal wire and routes again from the global route's guides (see the last section). The stage then times each mode at SS and FF in a session of its own.

eco-1 on route-5
----------------

eco-1 developed the stage on route-5's routed database. The repair itself worked, but its routing ran out of the 16 GB that the run was given, so there is no routed result. The figures below are the flow's own timing, one mode and corner a session, with the changed nets still unrouted and timed without wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 as routed
     - eco-1 repaired, unrouted changes
   * - Worst setup, SS (func_opt10, func_opt7, scan_shift)
     - -5.3, -5.3, +259.9 ps
     - +11.5, +11.5, +263.6 ps
   * - Worst hold, FF, every mode
     - +1.0 ps
     - +5.3 ps
   * - Pins over the slew limit, SS
     - 41
     - 3

The flow read route-5's worst slew and setup exactly as sign-off did (41 pins, -5.3 ps), but read the worst hold path 3 ps better than sign-off (+1.0 against -2.2 ps), so the stage now repairs hold to 8 ps. The three pins left over the slew limit were on one scan enable net, whose estimated wires were lighter than the extracted ones, so slew is now repaired 20% under the limit. The scan enable's 75-level repair chain is the cause, and the placement stage now builds that tree by placement (flow/fanout_tree.tcl).

ECO of route-6
--------------

The stage ran on route-6's routed database with the margins above.

::

   == eco: repair_design
   [INFO RSZ-0039] Resized 45 instances.
   [INFO RSZ-0038] Inserted 170 buffers in 148 nets.
   == eco: repair_timing setup
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   == eco: 219 cells new, resized or moved (170 new), 413 nets to reroute, 243 wires removed
   == eco: func_opt10: worst hold 8.3 ps       (133 hold buffers)
   == eco: func_opt7: worst hold 8.0 ps        (21 hold buffers)
   == eco: scan_shift: worst hold 8.0 ps       (1 hold buffer)

Before the repair, 105 pins were over the slew limit at SS, the worst 410.9 ps on the SE pins of buffer manager clock gate copies, which joined the scan enable's leaves after the placement stage had buffered it. The tree stage now rebuilds the scan enable's tree after the gate split. The flow's setup repair found 8 endpoints, the scan outputs' ports among them, which it times from the clock edge; the worst real one was ``scan_out[1]`` at -11.9 ps after global route.

The first routing attempt ran 38 minutes, through iterations 0 and 1 (5,857 and 689 markers), and stopped in iteration 2 on DRT-1231 at ``u_buffer_manager.head_word[3][2]_reg/SE``, a pin of a net that the ECO had not touched. The stage cleared that net and routed again from the repaired database.

The second attempt stopped the same way in iteration 2, on ``u_ingress1.mem[12][53]_reg/SI``, another untouched net, after iterations 0 and 1 had left 5,860 and 690 markers. The third attempt was stopped by hand, since each attempt costs about 35 minutes and a new pin lost its access point in each. The ECO of route-6 therefore has no routed database yet, and route-6 has no final database, GDS or sign-off run. The flow's repair figures above are estimates with the changed nets unrouted. Clearing only the failing net is not enough here. The next attempt should clear the wires of every net with a pin within a few sites of a new or resized cell before routing, or destroy every wire and keep the guides, which `signoff help closing` reports as routing clean in 20 minutes on another block.

Routing the ECO of route-6 again
--------------------------------

Both routing attempts above had the router's pin access find an access point for every pin at the start (``#stdCellPinNoAp = 0``). The failing pins were beside new cells: ``u_ingress1.mem[12][53]_reg`` is one row and 0.49 um from the new buffer ``wire14438``, and ``u_buffer_manager.head_word[3][2]_reg`` is three rows under the hold buffer ``hold14588``. The changed cells were listed by comparing the cells of ``detailed_route.odb`` and ``eco_hold_scan_shift.odb``: 374 new, resized or moved cells (325 new, none removed).

The third attempt (eco-route-3, at 31ffed8's ``clear_neighbour_wires``) cleared, before routing, the wires of every net with a pin on a cell within 1 um of a changed cell, in its row or the rows above and below::

   == eco: 374 changed cells (0 since removed), 4985 nets beside them, 4300 wires removed
       Completing 80% with 15869 violations.

On 7 threads it took about 22 minutes to reach 80% of iteration 0, against about 17 minutes for a whole iteration 0 of the first two attempts, and it had three times their markers there. Every iteration of the router sweeps the whole die however few nets are open, so the neighbourhood saves little over routing every net from the guides, which route-6's own detailed route did clean in 80 minutes. It was stopped there to leave the memory to the release run, and its DRT-1231 behaviour in iteration 2 was not seen.

The stage's default (``ECO_ROUTE_CLEAR = all``) is therefore to remove every signal wire and route again from the global route's guides, which cannot stop on a pin that an old wire blocks. ``neighbours`` stays as an option, and falls back to ``all`` if its routing fails. A smoke run of ``all`` on route-6's repaired database (eco-route-4) removed 80,304 wires, read the 678,415 guides and routed without an error to 70% of iteration 0 (13,536 markers, on 6 threads beside other runs); it was stopped there when the release run's detailed route began, since both need about 30 GB. A timing miss that the ECO leaves is now written to ``eco_timing.txt`` and left for sign-off to judge on the final database, where it had stopped the stage before; a timing session that fails or writes no report still stops it.

ECO of route-8
--------------

route-8 (the release run at 31ffed8) ran the stage with every signal wire cleared before routing.

::

   == eco: repair_design
   [INFO RSZ-0039] Resized 29 instances.
   [INFO RSZ-0038] Inserted 109 buffers in 67 nets.
   == eco: repair_timing setup
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   == eco: 146 cells new, resized or moved (109 new), 243 nets to reroute, 134 wires removed
   == eco: func_opt10: worst hold 8.1 ps       (31 hold buffers)
   == eco: func_opt7: worst hold 8.1 ps        (5 hold buffers)
   == eco: scan_shift: worst hold 8.1 ps       (1 hold buffer)
   == eco: every signal wire removed (80134 nets), the guides kept
   == eco: routed with no violation
   == eco: routing with all cleared ended in 4569 s

The routing left 25,743, 3,035, 1,866, 36, 8, 8 and 0 markers after iterations 0 to 6, with a peak of 31.1 GB, in 76 minutes on 8 threads; route-8's own detailed route had taken 53 minutes beside a CI run. The whole stage took 90 minutes. Its timing check, one mode and corner a session on the rerouted and extracted database:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Pins over the slew limit at SS
   * - func_opt10
     - +8.8 ps
     - +6.6 ps
     - 2
   * - func_opt7
     - +8.8 ps
     - +6.6 ps
     - 2
   * - scan_shift
     - +1,065.4 ps
     - +6.6 ps
     - 2

The two pins, ``u_buffer_manager.u_pair0._519_/Y`` at 350.5 ps and its load ``u_buffer_manager._7994_/B2`` at 355.8 ps, are on one net driven by an INVx1, whose new route from the guides is longer than the estimate that the repair had used. Hold came out 1.5 ps under the 8 ps margin that the repair had aimed at.

The stage ``eco_swap`` (bc1cb9f) was added after it: it reads the routed database with the ECO's extraction at SS in all modes, swaps the driver of each pin over the limit to its SLVT flavour, which keeps the outline, pins and wires, and repeats until nothing is left or no driver can be swapped. On route-8's database (eco-swap-1) it swapped ``u_pair0._519_`` from INVx1 RVT to SLVT and left no pin over the limit, with setup unchanged at +8.8 ps::

   == eco_swap: round 1: 2 pins over the slew limit at SS
   == eco_swap: round 2: 0 pins over the slew limit at SS
   == eco_swap: 1 threshold swaps, 0 pins left over the slew limit at SS
   == eco_swap: eco_swap: worst setup 8.8 ps, worst hold 9.3 ps

The stage's hold figure is at SS; hold at FF after the swap is read by sign-off. route-8's make was restarted after the ``gds`` stage for this, and the stages up to ``eco`` were kept by their hashes.

ECO of route-9
--------------

route-9 (the release run at 376517d, see Route) ran the stage unchanged. The repair found 84 slew misses and 8 setup endpoints on the extracted routed database::

   == eco: repair_design
   [INFO RSZ-0034] Found 84 slew violations.
   [INFO RSZ-0039] Resized 29 instances.
   [INFO RSZ-0038] Inserted 112 buffers in 69 nets.
   == eco: repair_timing setup
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   == eco: 149 cells new, resized or moved (112 new), 249 nets to reroute, 137 wires removed
   == eco: func_opt10: worst hold 8.0 ps       (33 hold buffers)
   == eco: func_opt7: worst hold 8.1 ps        (4 hold buffers)
   == eco: scan_shift: worst hold 8.1 ps       (1 hold buffer)
   == eco: every signal wire removed (80127 nets), the guides kept
   == eco: routed with no violation
   == eco: routing with all cleared ended in 3090 s
   == eco: every mode meets setup, hold and slew at both corners

The routing left 25,413, 2,974, 1,759, 49, 1, 1 and 0 markers after iterations 0 to 6, with a peak of 30.5 GB, in 51.5 minutes on 8 threads, and the whole stage took 62.8 minutes (route-8: 76 and 90, beside a CI run). Unlike route-8, the reroute left no pin over the slew limit, so ``eco_swap`` swapped nothing (0 pins at SS). Timing check on the rerouted and extracted database, one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - func_opt10
     - +12.9 ps
     - +6.8 ps
     - +12.3 ps
   * - func_opt7
     - +12.9 ps
     - +6.8 ps
     - +12.3 ps
   * - scan_shift
     - +1,061.1 ps
     - +6.8 ps
     - +12.3 ps

The repair warned ``RSZ-0075 makeBufferedNet failed`` on the driver ``u_scheduler.closed_q[3]_reg/QN`` while it rebuffered the setup endpoints. How each endpoint was mended was not read, and every endpoint met setup in the check that followed.
