Releases
========

Release 1.0
-----------

Release 1.0 is commit 6228d12 with the layout of run route-9. route-9 was one uninterrupted ``make signoff`` from an empty build folder on a clean clone (started at 376517d, moved to 89c8d81 during synthesis, runs/route.rst). Between 89c8d81 and 6228d12 only documents, the own checks' broken inputs, the clock trace target and trial scripts changed, none of them a flow stage's input.

Flow inputs. In route-9's clone moved to 6228d12, ``make gds`` ran just before the release run and rebuilt nothing: every stage reported ``up to date``, since the content hash of its inputs, settings and tool versions equals the one route-9 wrote. The hashes (first 16 hex digits of each stage's ``build/flow/NAME.hash``, written by route-9 between 12:57 and 15:31 and left unchanged):

::

   clock_tree 14160e2b28b91b2f
   cts 7a5adeeccd9ad8a6
   cts_setup 03f99ed2ed08c75a
   detailed_route f404f5f12d54e5e8
   eco 6021ad31392a7710
   eco_swap e623ea9c21127093
   finish 2568bcd3a6744a2c
   floorplan 446f26cc9a08dd5a
   gds 0031b0e2b5f40ec8
   global_place 3c31e7b284b0ed87
   global_route 009f32e2c12c38f3
   pdn 0429a4dbeb0c43c8
   place 6f63b080e7d03c03
   scan_reorder 6be389fdbb4add11
   scan_replace 496836c43d35bef3
   scan_stitch a268fd7dd6d7f359
   synth 34ecc8aefbe85673

Run release-1 is ``signoff run signoff/meldorf_iwf.toml --release --out build/signoff/release1 -j 12`` in that clone at 6228d12, on route-9's database, from 18:44 to 19:27 (42 min 55 s), with the lock folder beside the clone and ``signoff/pending`` holding only the own row ``switch_sim_pulse``. Its last lines, as the tool wrote them:

::

   PASS  exceptions   3 of 3 items passed, 2566 s
   PASS  constrained  26 of 26 items passed, 2566 s
   PASS  clocks       78 of 78 items passed, 2566 s
   PASS  sdc          34 of 34 items passed, 2566 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   signoff 1.6d: meldorf_iwf (block, asap7); logs in /var/cache/meldorf-iwf/rel9/build/signoff/release1
   SIGNOFF PASS meldorf_iwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of signoff-full-4 passed again with the same figures: setup +17.4 ps at SS and hold +6.8 ps at FF in every mode, ir 1.82% (12.76 mV), 40.98 mW, 0 router violations, core_clk port skew 28.7 ps against 45.2 ps at SS, and ``record`` compared 16 figures with ``runs/signoff.csv``. The release bars did not treat the own row ``switch_sim_pulse`` as open: the tool judges only rows whose key names one of its checks, and leaves the project's own rows to the project. The row stays, and the pulse rule is the one listed miss of release 1.0: ``make switch-sim`` fails on it (runs/switchover.rst, switch-4), so ``make signoff`` exits non-zero.

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - Layout run
     - Sign-off command
     - Own checks and simulations
     - Listed misses
   * - 1.0
     - 6228d12
     - route-9
     - release-1: SIGNOFF PASS, 29 passed (``--release``)
     - own-9: 4 of 4 pass; scan-sim and xprop-sim pass; failing inputs caught (fails-9)
     - switchover pulse rule: shortest lane clock phase 1.3233 ns at SS, 1.3473 ns at FF, against 1.3563 ns (switch-4)
