CI runs in a clean clone
========================

``make ci`` was run as CI runs it: ``bash .ci/run`` in a fresh clone of main, with a copy of the locked limits beside it, an empty home folder and eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ci-1
     - 458817d
     - bench failed (four runs, before the bench followed the interface's changes), ci-flow failed (32 scan-in pins without a delay in the functional modes), early passed
     - 24.5 min
   * - ci-2
     - fd4d3c6
     - bench, unit and mutants passed (11 of 11 runs, 26 of 30 and 16 of 20 mutants), ci-flow passed, early failed on ``sdc``
     - 39.5 min
   * - ci-3
     - acb9d95
     - bench, unit, mutants and ci-flow passed, early failed on ``constrained`` and ``exceptions``
     - 48.5 min
   * - ci-4
     - 0e6932a
     - all five steps passed (11 of 11 runs, 26 of 30 and 17 of 20 mutants, early clean in every mode)
     - 61.3 min, beside a flow run on eight threads
   * - ci-5
     - 9b0c45b
     - all six steps passed, coverage included (11 of 11 runs, 26 of 30 and 17 of 20 mutants, coverage, early clean in every mode)
     - 64.3 min, beside a detailed route on eight threads
   * - ci-6
     - d3df08a
     - bench, unit, mutants, coverage and early passed, ci-flow failed on ``m7_free_tracks`` (1,256 of 3,774 M7 tracks free, 1,258 needed)
     - 58.6 min, beside a flow run on eight threads
   * - ci-7
     - 903e4a8
     - all six steps passed (19 of 19 bench items, mutants, coverage, floorplan and scan check, early clean in every mode)
     - 62.5 min, beside a flow run on eight threads and sign-off's gate-level bench

In ci-2 the functional modes gave the scan ports half a period of their chain clock as input and output delay, which made the flow's own check clean. Sign-off's ``sdc`` check then failed them:

::

    fail input_delay/func_opt10: scan_in[0], scan_in[10], scan_in[11] and 20 more: no [[timing.port]] gives input_ns
    (the SDC has [0, 0.4521] ns as written at SS)

The specification gives the scan ports a budget only in scan shift, so the functional modes keep a written false path on them and no delay, and the flow's check counts the 64 scan chain ends under those false paths as covered. It still fails on any other unconstrained endpoint.

In ci-3 the functional modes left the scan ports without delays under two false paths. Sign-off's ``constrained`` check then found 32 inputs and 32 outputs with no delay in each functional mode, and its ``exceptions`` check found that neither false path cuts a timed path:

::

    fail input_delay/func_opt10: 32 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
    fail paths: 2 of 17 exceptions match no path in any mode: set_false_path at constraints/iwf_ports.sdc:51, ...

Each port must therefore carry a delay in every mode, and each delay must have a budget. The limits give the scan ports their budget in scan shift only, so the sign-off configuration adds one entry of its own for the functional modes, which asks for at least 0.45 ns on each side. The SDC gives the scan ports half of their chain clock's period there again, as in ci-2. This adds a requirement and loosens none.


In ci-6 the lane output gate had grown the core from 241.16 to 241.54 um, so the M7 tracks rose from 3,768 to 3,774, and eight kept stripes of 157 tracks fell two tracks short of one third. The floorplan now rounds the stripe width up (158 tracks, 1,264 kept), and ci-7 passed. Commits after 903e4a8 change the testbench's initial value of its ``CONTROL`` copy, documents and records, and no CI dry run was made on them.

ci-8, a dry run of ``.ci/run`` on a clean clone at c0c3d65 with an empty environment, beside sign-off run signoff-full-2, passed: ``6 passed, 0 failed`` in 77.0 minutes. Since 903e4a8 it covers the testbench's initial value, the fill list (used only after detailed routing) and the records.

Steps side by side
------------------

``make ci`` runs its six steps in two lanes at once. The flow lane runs the flow to scan stitch once, in ``build/ci/flow``, and then ``ci-flow`` and ``early`` side by side on its ``scan_stitch.odb``. The sign-off lane starts ``bench``, ``unit``, ``mutants`` and ``coverage`` together with the flow. Each step is still its own make target and counts once in the summary line. A flow that fails before scan stitch fails both ``ci-flow`` and ``early``, and the log names them.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Cores
     - Set by
   * - flow to scan stitch
     - flow
     - 7
     - ``THREADS`` (openroad)
   * - ci-flow
     - flow, after scan stitch
     - 7
     - ``THREADS`` (openroad)
   * - early
     - flow, after scan stitch
     - 7
     - ``signoff run -j``
   * - bench
     - sign-off
     - 1
     - ``signoff run -j``
   * - coverage
     - sign-off
     - 1
     - ``signoff run -j``
   * - mutants
     - sign-off
     - 5
     - ``signoff run -j``
   * - unit
     - sign-off
     - 1
     - ``verilator -j``

While the flow runs, the counts add up to 15. After scan stitch, ``ci-flow`` and ``early`` hold 14, and bench, coverage and unit have ended by then. Mutants is expected to end about a minute before scan stitch does, and if it runs later, up to 19 threads are asked for until it ends. The counts are set by ``CI_FLOW_THREADS`` and ``CI_THREADS`` beside the ``ci`` rule, and you can override them, and ``CI_STEPS``, on the command line for a reduced run.

The counts follow from what each step does with its cores:

- The flow steps share one count, because ``THREADS`` is part of the global placement hash, and ``ci-flow`` or ``early`` with another count would place again.
- Global placement keeps about one core busy whatever ``THREADS`` allows: 1,100 s on 2 threads and 971 s on 6 threads (ci-r2 and ci-r3), with 1.15 and 1.33 cores used on average.
- Early queues the audit of each mode behind the timing sessions of the modes before it, in a pool with one worker per core. From 7 cores on, the scan shift audit (5.5 minutes in ci-r2, the longest) starts together with the other two instead of after them.
- A sign-off build compiles most of its files in under a minute and then the testbench's own class on one core for 12 to 16 minutes, so bench and coverage gain little from more cores. Mutants needs its cores after its build, for the mutant runs and proofs (8.8 minutes on 2 cores in ci-r1).

Nothing that one sign-off step builds can serve another. Sign-off empties each run's folder and compiles with ``OBJCACHE=`` set empty, and each step builds a different model:

.. list-table::
   :header-rows: 1

   * - Step
     - Folder
     - Model
   * - bench
     - ``function/bench``
     - the RTL with sign-off's probe
   * - coverage
     - ``coverage/line0``
     - the RTL built with ``--coverage-line``
   * - coverage
     - ``coverage/alone``
     - the RTL alone, through Verilator only
   * - mutants
     - ``mutants/bench0``
     - Yosys's netlist of the RTL with every mutant in it

The testbench's class file, the long compile, is the same in bench and mutants, but the header that it includes holds the design's signals, which differ, so a compiler cache would miss as well. The one build that two steps share is the flow's. ``ci-flow`` and ``early`` read the same ``scan_stitch.odb``, and the stage cache finds every stage up to date.

The flow runs in ``build/ci/flow`` rather than ``build/flow`` because the sign-off steps read ``build/flow/synth.v`` where it exists, to choose the kit's libraries, and would otherwise find it being written.

The CI log
~~~~~~~~~~

Each step prints a line when it starts, with its core count, and its whole log when it ends, followed by its result, its time and its processor time. The run ends with a table of every step, which is also written to ``build/ci/times.txt``, then the failed steps by name and the summary line. Each step's log stays in ``build/ci/STEP.log``. This is the end of ci-r4, where Yosys was replaced by ``false`` and the sign-off configuration named a file that does not exist, so that every step but ``unit`` failed:

::

    == ci: step          result   start     end        seconds   processor s
    == ci: scan_stitch   failed   02:44:21  02:44:22        1             0
    == ci: bench         failed   02:44:21  02:44:22        1             1
    == ci: unit          passed   02:44:21  02:45:03       42            41
    == ci: mutants       failed   02:44:21  02:44:22        1             1
    == ci: coverage      failed   02:44:21  02:44:22        1             1
    == ci: ci-flow       failed   02:44:22  02:44:22        0             0
    == ci: early         failed   02:44:22  02:44:22        0             0
    == ci: all steps in 42 s
    == ci: failed: bench mutants coverage ci-flow early
    1 passed, 5 failed

The ``scan_stitch`` row is the flow lane's first part and is not counted as a step.

Reduced runs
~~~~~~~~~~~~

The runs below checked the lanes in clean clones with fewer cores than CI gets, on a machine that other work kept at a load average of about 10. Their times were measured under that load and are not the CI time, which a full dry run with nothing else running must give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - ci-r1
     - 24498bc
     - all six steps, flow on 2 threads, bench, coverage and unit on 1, mutants on 2
     - unit (54 s), coverage (1,070 s) and mutants (1,526 s) passed. Bench passed its 19 items in 998 s but failed ``lock``, since the locked limits had changed after 24498bc. Global placement was stopped from outside (``Terminated``), so ``ci-flow`` and ``early`` failed as the flow failed
   * - ci-r2
     - 1a6a907
     - ``ci-flow`` and ``early``, flow on 2 threads
     - passed. Flow to scan stitch 1,371 s (global placement 1,100 s), ``ci-flow`` 120 s, ``early`` 656 s
   * - ci-r3
     - 1a6a907
     - global placement alone on 6 threads, from ci-r2's scan replace
     - 971 s, 1,290 s of processor time
   * - ci-r4
     - 81df792
     - ``bash .ci/run`` with a configuration that does not exist and ``YOSYS=false``
     - ``1 passed, 5 failed``, exit 2, with the five failed steps named
   * - ci-r5
     - 81df792
     - ``bash .ci/run`` with ``CI_STEPS=unit``, the frame timer testbench's pass condition inverted, then restored
     - ``0 passed, 1 failed`` and exit 2, then ``1 passed, 0 failed`` and exit 0
   * - ci-r6
     - 81df792
     - ``bash .ci/run`` with ``CI_STEPS=bench``, on 1 core
     - ``1 passed, 0 failed`` in 838 s, with ``lock`` passing again

Expected time
~~~~~~~~~~~~~

From these runs, the flow lane sets the CI time. The figures below come from the loaded machine, so a run with nothing else running should not take longer.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected
     - From
   * - flow to scan stitch
     - 20.5 min (global placement 16)
     - ci-r2, with ci-r3's placement
   * - early, after scan stitch
     - 7 min
     - ci-r2's audits, run side by side
   * - ci-flow, after scan stitch
     - 2 min
     - ci-r2
   * - bench
     - 16.6 min
     - ci-r1
   * - coverage
     - 17.8 min
     - ci-r1
   * - mutants
     - 20 min
     - ci-r1's build, and its mutant runs on 5 cores
   * - unit
     - 1 min
     - ci-r1

The flow lane should end after about 27.5 minutes and the sign-off lane after about 20. Both lanes miss the 20 minutes that CI aims at, the flow lane by far, because global placement alone takes 16 minutes and hardly shortens with more threads. The times of ci-8 and earlier were measured with the steps one after another and are not comparable.

ci-9
----

ci-9 ran ``.ci/run`` on a clean clone at 689ab5a with an empty environment, with the flow lane on 4 threads (``CI_FLOW_THREADS=4``) beside a detailed routing run on 8 threads, so the machine was oversubscribed throughout. It passed, ``6 passed, 0 failed``, in 28.3 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   03:49:46  04:09:45     1199          1442
   == ci: bench         passed   03:49:46  04:05:13      927           918
   == ci: unit          passed   03:49:46  03:50:32       46            43
   == ci: mutants       passed   03:49:46  04:08:03     1097          1854
   == ci: coverage      passed   03:49:46  04:06:39     1013          1002
   == ci: ci-flow       passed   04:09:45  04:11:42      117           141
   == ci: early         passed   04:09:45  04:18:02      497           770
   == ci: all steps in 1696 s

The flow lane sets the time: 20 minutes to scan stitch and 8 more for ``early``. A run with the default 7 flow threads and nothing else on the machine has not been timed.

ci-10
-----

ci-10 ran ``.ci/run`` on a clean clone at b68a327 with an empty environment and the default thread counts. An ECO routing run on 8 threads shared the machine for its first 8 minutes. It passed, ``6 passed, 0 failed``, in 24.5 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   06:06:01  06:25:11     1150          1713
   == ci: bench         passed   06:06:01  06:21:19      918           916
   == ci: unit          passed   06:06:01  06:06:34       33            32
   == ci: mutants       passed   06:06:01  06:24:26     1105          1838
   == ci: coverage      passed   06:06:01  06:22:13      972           970
   == ci: ci-flow       passed   06:25:11  06:26:54      103           129
   == ci: early         passed   06:25:11  06:30:31      320           682
   == ci: all steps in 1471 s

The flow to scan stitch still sets the time (19 minutes), and ``early`` follows it in about 5. Later commits change only records.

ci-11
-----

ci-11 ran ``.ci/run`` on a clean clone at 31ffed8 with an empty environment, at nice 10, while the release run's detailed route used 8 threads throughout. It passed, ``6 passed, 0 failed``, in 22.7 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   07:40:15  07:58:28     1093          1793
   == ci: bench         passed   07:40:15  07:53:47      812           794
   == ci: unit          passed   07:40:15  07:40:58       43            41
   == ci: mutants       passed   07:40:15  07:56:28      973          1603
   == ci: coverage      passed   07:40:15  07:54:45      870           857
   == ci: ci-flow       passed   07:58:28  07:59:51       83            94
   == ci: early         passed   07:58:28  08:02:57      269           555
   == ci: all steps in 1362 s

ci-12
-----

ci-12 ran ``.ci/run`` on a clean clone at a064660 (the eco_swap stage, the finish stage's net renaming, the crossings entries and the empty pending list) with an empty environment, at nice 10, beside signoff-full-3 on 14 cores. It passed, ``6 passed, 0 failed``, in 28.6 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   11:32:03  11:54:10     1327          1864
   == ci: bench         passed   11:32:03  11:48:46     1003          1001
   == ci: unit          passed   11:32:03  11:32:48       45            43
   == ci: mutants       passed   11:32:03  11:51:53     1190          2025
   == ci: coverage      passed   11:32:03  11:50:06     1083          1080
   == ci: ci-flow       passed   11:54:10  11:55:57      107           133
   == ci: early         passed   11:54:10  12:00:39      389           762
   == ci: all steps in 1716 s

ci-13
-----

ci-13 ran ``.ci/run`` on a clean clone at 89c8d81 (the grid's M8 offset, the SLVT clock port buffers and the switchover testbench's restart rule) with an empty environment and an empty home folder, beside route-9's global placement and clock tree stages on 8 threads. It passed, ``6 passed, 0 failed``, in 20.5 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   13:01:12  13:16:57      945          1235
   == ci: bench         passed   13:01:12  13:13:27      735           736
   == ci: unit          passed   13:01:12  13:01:48       36            35
   == ci: mutants       passed   13:01:12  13:16:29      917          1609
   == ci: coverage      passed   13:01:12  13:14:32      800           801
   == ci: ci-flow       passed   13:16:57  13:18:19       82           102
   == ci: early         passed   13:16:57  13:21:39      282           588
   == ci: all steps in 1227 s

ci-14
-----

ci-14 ran ``.ci/run`` on a clean clone at 2030316 (route-9's records, after the sign-off runs had ended) with an empty environment and an empty home folder, with nothing else running. It passed, ``6 passed, 0 failed``, in 17.0 minutes, inside the 30 minutes aimed at:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   17:18:32  17:31:20      768          1023
   == ci: bench         passed   17:18:32  17:29:31      659           660
   == ci: unit          passed   17:18:32  17:19:00       28            27
   == ci: mutants       passed   17:18:32  17:31:42      790          1386
   == ci: coverage      passed   17:18:32  17:29:58      686           687
   == ci: ci-flow       passed   17:31:20  17:32:31       71            89
   == ci: early         passed   17:31:20  17:35:30      250           513
   == ci: all steps in 1018 s

ci-15
-----

ci-15 ran ``.ci/run`` on a clean clone at 67cf74c (release 1.0 and the duty-1 records) with an empty environment and an empty home folder, beside a detailed route of 8 threads. It passed, ``6 passed, 0 failed``, in 19.0 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   19:58:31  20:13:19      888          1345
   == ci: bench         passed   19:58:31  20:09:37      666           655
   == ci: unit          passed   19:58:31  19:59:04       33            30
   == ci: mutants       passed   19:58:31  20:11:55      804          1380
   == ci: coverage      passed   19:58:31  20:10:26      715           708
   == ci: ci-flow       passed   20:13:19  20:14:30       71            82
   == ci: early         passed   20:13:19  20:17:28      249           501
   == ci: all steps in 1137 s

ci-16
-----

ci-16 ran ``.ci/run`` on a clean clone at 30d8df9 (the route-10 records, main still on release 1.0's flow) with an empty environment and an empty home folder, with nothing else running. It passed, ``6 passed, 0 failed``, in 18.0 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   22:51:19  23:05:05      826          1077
   == ci: bench         passed   22:51:19  23:02:26      667           667
   == ci: unit          passed   22:51:19  22:51:49       30            29
   == ci: mutants       passed   22:51:19  23:04:55      816          1422
   == ci: coverage      passed   22:51:19  23:03:11      712           713
   == ci: ci-flow       passed   23:05:05  23:06:16       71            89
   == ci: early         passed   23:05:05  23:09:16      251           513
   == ci: all steps in 1077 s

ci-17
-----

ci-17 ran ``.ci/run`` on a clean clone at 0c57d1f (the second release 1.1 candidate with its plan and review rows) with an empty environment and an empty home folder, beside the ECO of run route-11 (8 threads) and one IR sweep run. It passed, ``6 passed, 0 failed``, in 20.2 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   01:23:38  01:39:41      963          1570
   == ci: bench         passed   01:23:38  01:34:56      678           663
   == ci: unit          passed   01:23:38  01:24:09       31            29
   == ci: mutants       passed   01:23:38  01:37:44      846          1440
   == ci: coverage      passed   01:23:38  01:35:23      705           691
   == ci: ci-flow       passed   01:39:41  01:40:59       78            81
   == ci: early         passed   01:39:41  01:43:52      251           505
   == ci: all steps in 1214 s

ci-18
-----

ci-18 ran ``.ci/run`` on a clean clone at 0dec51a (the candidate with the ECO hold fix stage wired before ``finish``) with an empty environment and an empty home folder, beside route-11's full reroute in that stage (8 threads). It passed, ``6 passed, 0 failed``, in 18.3 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   03:14:34  03:28:41      847          1483
   == ci: bench         passed   03:14:34  03:25:09      635           625
   == ci: unit          passed   03:14:34  03:15:04       30            28
   == ci: mutants       passed   03:14:34  03:27:40      786          1351
   == ci: coverage      passed   03:14:34  03:26:07      693           682
   == ci: ci-flow       passed   03:28:41  03:29:55       74            84
   == ci: early         passed   03:28:41  03:32:50      249           504
   == ci: all steps in 1096 s

ci-19
-----

ci-19 ran ``.ci/run`` on a clean clone at 4e80a36 (the release 1.2 candidate flow) with an empty environment and an empty home folder, beside trial-12's detailed route (8 threads), so that about 21 threads shared the 15 cores for its first 20 minutes. It passed, ``6 passed, 0 failed``, in 27.0 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   14:24:51  14:45:42     1251          1842
   == ci: bench         passed   14:24:51  14:39:13      862           846
   == ci: unit          passed   14:24:51  14:25:33       42            39
   == ci: mutants       passed   14:24:51  14:41:42     1011          1722
   == ci: coverage      passed   14:24:51  14:39:45      894           880
   == ci: ci-flow       passed   14:45:42  14:47:28      106           118
   == ci: early         passed   14:45:42  14:51:52      370           753
   == ci: all steps in 1621 s

ci-20
-----

ci-20 ran ``.ci/run`` on a clean clone at acebee3 with an empty environment and an empty home folder, with nothing else running. It passed, ``6 passed, 0 failed``, in 25.5 minutes, 7 more than ci-18; global placement alone took 21 min, as in base-12 (18 min) against route-11's 13 min on the same settings:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   16:45:54  17:06:57     1263          1540
   == ci: bench         passed   16:45:54  17:01:16      922           922
   == ci: unit          passed   16:45:54  16:46:33       39            38
   == ci: mutants       passed   16:45:54  17:04:49     1135          1922
   == ci: coverage      passed   16:45:54  17:02:06      972           970
   == ci: ci-flow       passed   17:06:57  17:08:27       90           111
   == ci: early         passed   17:06:57  17:11:26      269           595
   == ci: all steps in 1533 s

ci-21
-----

ci-21 ran ``.ci/run`` on a clean clone at 5d0031e, with release 1.1's flow back on main and the release 1.3 patches in ``eco/``, with an empty environment and an empty home folder. Runs reroute-1 and reroute-2, detailed routes on 8 threads, shared the machine for about 15 of its minutes. It passed, ``6 passed, 0 failed``, in 24.4 minutes:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   21:43:06  22:02:36     1170          1636
   == ci: bench         passed   21:43:06  21:57:24      858           849
   == ci: unit          passed   21:43:06  21:43:46       40            37
   == ci: mutants       passed   21:43:06  22:00:14     1028          1732
   == ci: coverage      passed   21:43:06  21:58:12      906           895
   == ci: ci-flow       passed   22:02:36  22:03:57       81           100
   == ci: early         passed   22:02:36  22:07:29      293           622
   == ci: all steps in 1463 s

Every commit after 5d0031e changes run records and documents only.

ci22-reseed
-----------

CI gains the step ``reseed-bench``: the release 1.3 copy's design and bench checks, on one core, with mutants taking four cores instead of five so that the steps still add up to 15. Run ci22-reseed ran the step alone the way CI would, ``make reseed-bench THREADS=1`` on a clean clone at 2adb7cc with an empty environment and home folder, at nice 5 beside eco-13's detailed route:

::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        20 of 20 items passed, 1308 s
   real	21m50.729s

The whole of ``.ci/run`` was not run again after this change. The step runs beside the flow to scan stitch, which took 19.5 minutes in ci-21, so CI should end near 25 minutes, but that has not been measured.

ci23
----

ci23 ran ``.ci/run`` on a clean clone at 23ea1d6, with the ``reseed-bench`` step, an empty environment and an empty home folder, on an otherwise idle machine:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   03:56:12  04:17:49     1297          1623
   == ci: bench         passed   03:56:12  04:13:25     1033          1031
   == ci: unit          passed   03:56:12  03:56:54       42            41
   == ci: mutants       passed   03:56:12  04:17:15     1263          2055
   == ci: coverage      passed   03:56:12  04:13:49     1057          1055
   == ci: reseed-bench  passed   03:56:12  04:18:30     1338          1373
   == ci: ci-flow       passed   04:17:49  04:19:51      122           133
   == ci: early         passed   04:17:49  04:24:38      409           829
   == ci: all steps in 1706 s

It ended with 7 passed, 0 failed in 28.4 minutes (``time``: 28 min 26 s), 4 minutes more than ci-21, since the new step shares the cores with the flow to scan stitch. Every later commit changes run records only.

ci24
----

ci24 ran ``.ci/run`` on a clean clone at 94e7000 (the held routing, its test in the unit step and the ECO targets), with an empty environment and an empty home folder, on a machine otherwise idle but for a few short commands:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   08:51:05  09:12:05     1260          1562
   == ci: bench         passed   08:51:05  09:06:32      927           928
   == ci: unit          passed   08:51:05  08:51:45       40            39
   == ci: mutants       passed   08:51:05  09:10:02     1137          1861
   == ci: coverage      passed   08:51:05  09:07:03      958           957
   == ci: reseed-bench  passed   08:51:05  09:11:21     1216          1253
   == ci: ci-flow       passed   09:12:05  09:13:50      105           126
   == ci: early         passed   09:12:05  09:17:41      336           745
   == ci: all steps in 1596 s

It ended with 7 passed, 0 failed in 26.6 minutes (``time``: 26 min 37 s). The unit step now runs ``tests/held_def_test.py`` too. Every later commit changes run records, documents and the ECO configuration's targets only.

ci25
----

ci25 ran ``.ci/run`` on a clean clone at 116a4cc (release 1.3's sources, the pin table, no re-seed copy step, 8 flow threads) with an empty environment and an empty home folder, at ``nice 19`` beside route-13's detailed route on 8 threads, so its times are not those of an idle machine:

::

   == ci: step          result   start     end        seconds   processor s
   == ci: scan_stitch   passed   20:24:49  20:48:15     1406          2252
   == ci: bench         passed   20:24:49  20:57:20     1951          1918
   == ci: unit          passed   20:24:49  20:25:32       43            40
   == ci: mutants       passed   20:24:49  21:03:57     2348          3187
   == ci: coverage      passed   20:24:49  21:01:12     2183          2152
   == ci: ci-flow       passed   20:48:15  20:50:24      129           123
   == ci: early         passed   20:48:15  20:54:10      355           736
   == ci: all steps in 2348 s

It ended with 6 passed, 0 failed in 39.1 minutes. Every step took about twice its ci24 time but the flow's, which had 8 threads against 7, and mutants set the end. The 20-minute target was not timed on an idle machine at this commit.

ci26
----

ci26 is the CI run of the landed commit f957883 (ci25's sources and flow, with run records and documents changed), a clean clone on this machine with nothing else running. It passed in 2,070 s (34.5 minutes), as the landing reported it. Its step log was not kept, so its step times were not read. It misses the 20-minute target by 14.5 minutes, and takes 8 minutes more than ci24 although it has one step fewer.

ci27
----

ci27 is the CI run of the landed commit 6c739fe (route-13's run records, the FIFO flags' crossing entry and the netlist simulations' ``ID`` expectation on top of ci26's sources), a clean clone on this machine. It passed in 2,848 s (47.5 minutes), as the landing reported it. Its step log was not kept, so its step times were not read, and whether anything else ran beside it is not known. It misses the 20-minute target by 27.5 minutes.
