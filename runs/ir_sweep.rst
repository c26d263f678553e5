IR drop with the feed points moved
==================================

Sign-off's ir check feeds each net at the 40 points of the block's own feed rows (``signoff/power_sources.toml``). A copy that the chip places mirrored about the x axis on its bump grid sees those rows 10.55 um higher up the M9 straps, and a copy stacked above another 14.85 um higher. ``make ir-sweep`` writes a copy of the sign-off configuration for each offset, with the feed points moved up the straps and repeated on the 32.4 um bump pitch between 2.951 and 173.899 um, runs ``signoff run --only ir`` on each, and reads each net's drop from the check's report. It fails on any offset over the limit or on any report that it cannot read. Each run also repeats the checks that ir depends on (activity, power), about 17 minutes at ``-j 4``.

ir-sweep-9
----------

``make ir-sweep-fails`` runs the sweep at 10.55 um with the limit set to 0.5% and expects it to fail naming the offset. It ran (as ``tests/ir_sweep.py`` with the same arguments) on route-9's database, in route-9's clone, from 20:20 to 20:38:

::

   IR drop with the feed points moved up the straps, limit 0.5% a net
   MISS offset  10.55 um: VDD 3.62%, VSS 3.42%
   misses: 1

The check failed as it should, and the figure is itself the drop of a mirrored copy of route-9 as sign-off reads it: 3.62% on ``VDD`` against 1.82% with the rows in place (signoff-full-4), over the 3% limit. Run ir-exp-2 had read 3.65% for the same offset on route-8's database with route-9's grid, outside sign-off. This is the case that the M8 straps on a 10.8 um pitch of the next revision address; the sweep on that revision's final database has not been run yet.

ir-sweep-10
-----------

ir-sweep-10 ran the sweep on route-10's final database, the first with the M8 straps on a 10.8 um pitch from 4.6 um, in route-10's clone with the lock folder beside it and the limit at 3%. The M8 pairs repeat every 10.8 um, so one pitch was stepped at 1.35 um or less, with the offsets midway between a net's M8 straps (4.61 um for ``VSS``, 6.61 um for ``VDD``) and their repeats at 17.41 and 28.21 um, and the placements of the integration guide (10.55 um for a copy mirrored about the x axis, 14.85 um for a copy stacked above another, 16.2 um halfway between the feed rows). It ran as three invocations of ``tests/ir_sweep.py``: nine offsets at 2 runs of 3 jobs, four at 2 runs of 2 jobs, and five at 1 run of 2 jobs. The second was stopped after its four runs had written their reports, to keep memory for route-11's detailed routing, and its four figures were read from those reports by the script's own rule. Every run passed sign-off's ir check:

.. list-table::
   :header-rows: 1

   * - Offset (um)
     - VDD drop
     - VSS drop
   * - 0 (the block's own feed rows)
     - 1.82%
     - 1.75%
   * - 1.35
     - 1.80%
     - 2.28%
   * - 2.7
     - 2.00%
     - 2.19%
   * - 3.6
     - 2.30%
     - 2.13%
   * - 4.05
     - 2.28%
     - 2.11%
   * - 4.61 (midway, VSS)
     - 2.23%
     - 2.06%
   * - 5.4
     - 2.17%
     - 2.00%
   * - 6.61 (midway, VDD)
     - 2.10%
     - 1.93%
   * - 7.2
     - 2.07%
     - 1.90%
   * - 8.1
     - 2.01%
     - 1.84%
   * - 9.45
     - 1.91%
     - 1.79%
   * - 10.55 (mirrored about x)
     - 1.81%
     - 1.78%
   * - 14.85 (stacked)
     - 2.35%
     - 2.16%
   * - 16.2
     - 2.23%
     - 2.04%
   * - 17.41
     - 2.03%
     - 1.87%
   * - 21.6
     - 1.81%
     - 1.74%
   * - 27.0
     - 2.13%
     - 1.97%
   * - 28.21
     - 2.07%
     - 1.91%

The worst reading is 2.35% on ``VDD`` at 14.85 um, 0.65 points under the limit, against 3.62% for a mirrored copy of route-9 (ir-sweep-9). The worst point stays at ``clkbuf_3_4_0_net8372`` at every offset, so the drop left is the rails' under the densest logic, and the feed's position adds at most 0.53 points. The drop does not follow the distance from a feed point to its nearest M8 strap: 1.35 um reads 2.28% on ``VSS`` and 6.61 um, the farthest from a ``VDD`` strap, 2.10% on ``VDD``. What else sets the order, such as where the moved rows fall against the straps' ends and the macro row, was not separated. The sweep moves the rows in y only. Each run repeats the checks that ir depends on, so the power is route-10's own (41.76 mW). Offsets between the steps were not run.
