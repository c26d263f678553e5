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
