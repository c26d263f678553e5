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

Release 1.1
-----------

Release 1.1 is commit df6c259 with the layout of run route-11. route-11 was one ``make signoff`` from an empty build folder on a clean clone at 8a69a3a, stopped at the start of its sign-off run when the ECO's check found a hold miss, and run again at b14c3c0, which added the ECO hold fix stage; every stage before that one was kept by its content hash (runs/route11.rst). Between b14c3c0 and df6c259 only documents, run records, the sign-off record ``runs/signoff.csv`` that signoff-full-6 wrote, and the own row of ``signoff/pending`` changed, none of them a flow stage's input.

What changed since 1.0: the M8 power straps on a 10.8 um pitch from 4.6 um, so that the drop stays within 3% wherever the bumps fall along the M9 straps (ir-sweep-10); the ``core_clk`` tree's buffers and clock gates in SLVT (insertion 300.6 ps against 348.3 ps, skew 56.9 ps against 69.4 ps); every buffer on the lane clock paths a pair of LVT inverters; an ECO step that holds register clock pins under 54 ps at TT; and an ECO hold fix stage after the slew swaps. The RTL, the outline, the pins and the limits did not change.

Flow inputs. In route-11's clone at df6c259, ``make gds`` ran during the release run and rebuilt nothing: every stage reported ``up to date``. The hashes (first 16 hex digits of each stage's ``build/flow/NAME.hash``, written by route-11 between 23:45 and 03:59):

::

   clock_tree f66a25c7838d7ce6
   cts 86699d031b6b533f
   cts_setup 852b2577149752f9
   detailed_route 02a0bbe4edeb0a47
   eco 2fc34143c002b9c9
   eco_fix 46e476e92e3b03aa
   eco_swap b5cb1583c19f8b95
   finish 185505b3f901a81f
   floorplan 446f26cc9a08dd5a
   gds 4f42f00c9aa19c4f
   global_place 5e33c06a02dfee6c
   global_route 1f666ff0da4c2f05
   lane_duty 1a8f3ea118d10598
   pdn 5e3525e2a62d697d
   place 999b854e6d9743aa
   scan_reorder 978b4f577a8cc1f4
   scan_replace 025038a011e2e35f
   scan_stitch 942f6cf9be3b5ea1
   synth 34ecc8aefbe85673

Run release-2 is ``signoff run signoff/meldorf_iwf.toml --release --out build/signoff/release2 -j 12`` in that clone at df6c259 (the candidate with route-11's sign-off record committed), on route-11's database, from 04:34 to 05:12 (38 min 14 s), with the lock folder beside the clone and ``signoff/pending`` holding only the own row ``switch_sim_pulse``. Its last lines, as the tool wrote them:

::

   PASS  clocks       78 of 78 items passed
   PASS  ir           2 of 2 items passed, 2285 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS meldorf_iwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of signoff-full-6 passed again with the same figures: setup +17.6 ps at SS and hold +8.6 ps at FF in every mode, ir 1.84%, 42.25 mW, 0 router violations, and ``record`` compared 16 figures with route-11's ``runs/signoff.csv``. The own row ``switch_sim_pulse`` stays, and the pulse rule is the one listed miss of release 1.1: ``make switch-sim`` fails on it (switch-6: 1.3473 ns at SS, 1.3463 ns at FF), so ``make signoff`` exits non-zero. The own checks (own-11), scan-sim, xprop-sim and handoff-5 passed on the same database. The failing-input targets were not run again on route-11. The IR sweep ran on route-10's final database, which has the same grid, and not on route-11's.

Release 1.1 rebuilt (rebuild-11)
--------------------------------

Run rebuild-11 built a clean checkout of ecde539 as a new user would: ``build/`` linked to an empty cache folder, then one uninterrupted ``make signoff`` on a 15-core machine with the committed thread settings. It reproduced release 1.1 exactly. All 19 stage hashes equal those listed above, the detailed route's violation counts and the ECO's check lines are route-11's, and ``signoff run --record`` rewrote ``runs/signoff.csv`` without a change: SIGNOFF PASS, 27 passed, the lock check not applicable because that checkout had no lock folder beside it. The own checks passed 4 of 4 with route-11's figures (``core_clk`` 300.6 ps and 56.9 ps at SS, lanes 361.3 and 362.5 ps), ``scan-sim`` and ``xprop-sim`` passed, and ``switch-sim`` failed only on its ``STRICT`` lines (1.3473 ns at SS, 1.3463 ns at FF), so ``make signoff`` exited non-zero as documented. Its times are the ones to expect from release 1.1's flow, since route-11 was stopped and resumed:

.. list-table::
   :header-rows: 1

   * - Part
     - rebuild-11
   * - global placement
     - 19 min
   * - global route
     - 14 min
   * - detailed route
     - 69 min
   * - ECO with its full reroute
     - 85 min
   * - ECO hold fix, two routings
     - 94 min
   * - flow in all
     - 5 h 7 min
   * - sign-off run
     - 43 min
   * - own checks and simulations
     - 13 min
   * - ``make signoff`` in all
     - 6 h 3 min

Run base-12 rebuilt release 1.1's stages up to the detailed route again on a clean clone of ecde539, with the same 14 stage hashes from ``synth`` to ``detailed_route`` and route-11's violation counts, in 1 h 38 min (runs/single_route.rst).

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - Layout run
     - Sign-off command
     - Own checks and simulations
     - Listed misses
   * - 1.1
     - df6c259
     - route-11
     - release-2: SIGNOFF PASS, 29 passed (``--release``)
     - own-11: 4 of 4 pass; scan-sim and xprop-sim pass
     - switchover pulse rule: shortest lane clock phase 1.3473 ns at SS, 1.3463 ns at FF, against 1.3563 ns (switch-6)

