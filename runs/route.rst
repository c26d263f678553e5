Routing run route-1
===================

``make gds`` at bbf4b69 took the hold-repaired database through global route, setup repair on the routed estimates and detailed route, on eight threads.

Global route took 22 s and ended with no overflow on any layer. Repair then brought setup from -197.5 ps (the scan enable tree in scan shift, timed from the clock edge because the multi-mode session drops the port's reference pin) to +12.4 ps in every mode, with hold at -9.1 ps at FF, both with estimated parasitics.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              799118        282411           35.34%             0 /  0 /  0
    M3             1125280        385638           34.27%             0 /  0 /  0
    M4              860474        219476           25.51%             0 /  0 /  0
    M5              939335         71751            7.64%             0 /  0 /  0
    M6              751960        127697           16.98%             0 /  0 /  0
    M7              502080          1655            0.33%             0 /  0 /  0
    Total          4978247       1088628           21.87%             0 /  0 /  0

The congestion map (congestion_global_route.png) shows two warm areas in the north half, over the context registers (``u_regs``) and the buffer manager's sample buffers, and no gcell above its capacity.

Detailed route. The first pass took 41 minutes and 28 GB and left 31,349 violations, most of them on M2:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   1634      0    334      0    203
    Metal Spacing      120    813      0   1384      0    801
    Short                0   3116    118    797     20    525
    eolKeepOut           0   9246      0   1193      0    906

Iteration 1 left 4,759 violations and iteration 2 left 3,344; iteration 3 was at 60% with 1,686 when the session ended, about 2 hours 20 minutes into detailed routing. The stage had not finished, so no routed database, fill, extraction or GDS exists yet. Most of the time went to M2 end-of-line and short markers in the dense north half; raising the M2 adjustment at global route, so that more wires go up to the nearly empty M5 and M7, is the next change to judge at global route. It has not been run.

Routing run route-2
===================

Global route with 0.5 of M2 and 0.35 of M3 held back, 0.25 above, on the hold-4 database (lane output gate, first restitch, commit d3df08a). It moved wires up as intended, with demand on M4 and M5 at 339,035 and 145,033 against 219,476 and 71,751 in route-1, but the first route needed extra iterations to clear its overflow, and the incremental route after the setup repair ended with congestion:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              531729        231812           43.60%             0 /  0 /  0
    M3              943687        368205           39.02%             0 /  0 /  0
    Total          4544622       1285635           28.29%             0 /  0 /  0
    [ERROR GRT-0116] Global routing finished with congestion.

The adjustment went back to 0.25 on every layer. Detailed routing was not started on this database, so its effect on the router's M2 markers is not known.

Routing run route-3
===================

``make global_route`` at cb754b9, on the hold-4 database, with 0.25 held back on every layer. Global route ended with no overflow, and the setup repair on its estimates took setup from -351.7 ps to +10.1 ps in every mode, with hold at +5.3 ps at FF. The database holds 90,543 cells with taps.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              802407        314851           39.24%             0 /  0 /  0
    M3             1133669        402679           35.52%             0 /  0 /  0
    M4              864062        293477           33.96%             0 /  0 /  0
    M5              944496         97162           10.29%             0 /  0 /  0
    M6              754680        160756           21.30%             0 /  0 /  0
    M7              505968          3695            0.73%             0 /  0 /  0
    Total          5005282       1272620           25.43%             0 /  0 /  0

The wire length grew from 775,221 um (route-1) to 885,132 um, although 11,700 fewer cells were placed. The chains restitched by leaf are longer than the stitch by location, since a leaf spans up to 50 um. The layout picture and the congestion map show the cause of the dense areas. Every standard cell sits in the north half above the eight macros, so the logic is far denser there than the 52% of the whole core, and the channels between the macros hold only a few buffers. The warmest gcells lie over the context registers (``u_regs``, grey) and the buffer manager (blue), as in route-1.

Routing run route-4
===================

CI's floorplan check failed on the database of route-3 (``m7_free_tracks``: 1,256 of 3,774 M7 tracks free, 1,258 needed). The lane output gate had grown the core to 241.54 um, and stripes of 157 tracks, rounded to nearest, fell two tracks short. The stripes now take the share rounded up (158 tracks each), and ``make global_route`` at 903e4a8 ran every stage again from the floorplan. Hold repair gave the same figures as hold-4 (3,607 endpoints and 7,616 buffers in scan shift, 12 in ``func_opt10``).

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              802407        315584           39.33%             0 /  0 /  0
    M3             1133669        404196           35.65%             0 /  0 /  0
    M4              864062        293370           33.95%             0 /  0 /  0
    M5              944496         94307            9.98%             0 /  0 /  0
    M6              754680        160391           21.25%             0 /  0 /  0
    M7              509412          3523            0.69%             0 /  0 /  0
    Total          5008726       1271371           25.38%             0 /  0 /  0

Global route ended with no overflow and 884,405 um of wire. After the repair on its estimates, setup is +10.2 ps in every mode and hold +4.8 ps at FF, with 90,533 cells. The congestion map (congestion_global_route.png) and the layout picture (layout_global_route.png) are from this run and look as those of route-3.

Detailed routing was not started on this database. At about 2.5 hours for the earlier netlist it could not have finished in the time left, and a run stopped part way leaves no database. Spreading the logic over the channels between the macros, or a larger share of the core for it, is the change to judge at global route before the next detailed route.

Routing run route-5
===================

``make gds`` at eea61a9 on the database of route-4 (the flow's stages up to global route were unchanged since 903e4a8). Detailed routing ran on 8 threads and took 2 hours 58 minutes, with a peak of 32.4 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 35,461
     - 40 min 55 s
   * - 1
     - 6,301
     - 58 min 29 s
   * - 2
     - 4,867
     - 47 min 32 s
   * - 3
     - 151
     - 24 min 28 s
   * - 4 to 7
     - 6, 1, 1, 0
     - 6 min 46 s

After iteration 0, most markers were on M2 (10,347 end-of-line keep-out, 4,071 shorts) and M3, in the dense north half. The routed wire is 730,374 um (M2 143,862, M3 241,548, M4 194,567, M5 52,896, M6 95,390, M7 2,108) with 1,024,492 vias.

The first ``finish`` stopped at fill (DPL-0050, no filler for the LVT implant), since only the RVT fillers were listed. The fill now lists the fillers of all three thresholds (eea61a9). Fill, extraction and the GDS then took 3 minutes. The flow's own timing of the extracted database, which loads the modes with ``-mode``, reads -5.3 ps setup (TNS -32.5 ps) and +5.7 ps hold; sign-off's figures are in runs/signoff.rst. The layout picture ``layout_final.png`` is from this run.

Routing run route-6
===================

route-6 is the first run from synthesis with the closure changes: the register names kept through synthesis, the outline fixed, a placement density of 0.50 (was 0.62) with one site of padding right of every cell, M7 supply pairs at most 5 um apart, and the clock gates split into leaf copies. It ran ``make gds`` on 8 threads in its own build folder, from the commits 6ca78c0 to 81df792 (the flow's inputs of every stage up to detailed routing are those of 81df792).

The cause of route-5's long routing was read from its layout picture and its first iteration's markers: all logic sat packed in the north half above the macro row, the channels between the pairs stood nearly empty, and 27,000 of the 35,461 markers after iteration 0 were on M2 and M3 (10,347 end-of-line keep-out on M2 alone). At 0.50 the placer spreads the buffer manager into the channels between the pairs, and the padding leaves a free site beside each cell for pin access on M1 and M2. The picture of the placement shows the channels filled.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - Global route usage, M2 / M3 / total
     - 25.4% total
     - 44.5% / 42.2% / 29.6%, no overflow
   * - Setup and hold after global route, estimated
     - +10.2 ps, +4.8 ps
     - +10.0 ps, -20.9 ps (one path at FF)
   * - Violations after iterations 0, 1, 2, 3
     - 35,461, 6,301, 4,867, 151
     - 26,612, 3,765, 2,544, 53
   * - Iterations to no violation
     - 8
     - 6
   * - Iteration 0 time
     - 40 min 55 s
     - 24 min 36 s
   * - Detailed routing stage
     - 2 h 58 min
     - 1 h 19 min 40 s
   * - Peak memory
     - 32.4 GB
     - 32.6 GB
   * - Routed wire, vias
     - 730,374 um, 1,024,492
     - 840,941 um, 984,788
   * - Hold buffers
     - 7,628
     - 5,008

The stage now takes 80 minutes, against about 90 aimed at, and the thread count stays pinned at 8 (``THREADS`` in flow/config.mk, which the stage hashes cover). Iteration 0 still leaves 26,612 markers rather than the 5,000 aimed at; most of the time saved is in iterations 1 and 2. The wire is 15% longer, as the spread logic reaches further. The hold miss after global route is on one buffer manager path at FF with estimated wires, and is left to the ECO stage on the extracted database.

Global route of route-7a
------------------------

route-7a ran the flow from synthesis to global route at c24c0b3 in a scratch build on 4 threads, to try the scan enable's placed tree (built at the placement stage and again after the clock gate split). The thread count differs from the release's 8, so its placement is not route-6's, and it split the 208 clock gates into 1,051 copies against route-6's 734.

.. list-table::
   :header-rows: 1

   * - Figure after global route and repair, estimated
     - route-6
     - route-7a
   * - Worst setup, all modes at SS
     - +10.0 ps
     - +10.3 ps
   * - Worst hold at FF
     - -20.9 ps
     - -10.4 ps
   * - SE pins in the stage report's slew violators
     - 45, worst 591.7 ps
     - 0
   * - Hold buffers (scan_shift, func_opt10)
     - 4,995, 13
     - 4,949, 14
   * - Global route usage, overflow
     - 29.6%, 0
     - 23.9%, 0

route-7a was not routed in detail.

route-8: the release run from an empty build folder
---------------------------------------------------

route-8 is the flow of ``make signoff`` on a fresh clone at 31ffed8 with ``build/`` linked to an empty cache folder, on 8 threads. The make was started at e5eccea and restarted once, between the ``cts_setup`` and ``cts`` stages, after the ECO's routing change (31ffed8) had been pulled; the stages before it were kept by their hashes, as their inputs had not changed. Its placement, tree and global route repeat route-7a's figures exactly (setup +10.3 ps, hold -10.4 ps, 23.93% usage, 87,208 cells), as the stages' inputs are the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, grid, scan replacement
     - 3 min 21 s
   * - global placement, scan stitch, placement
     - 16 min 34 s
   * - clock trees, scan reorder, setup repair, hold repair (``cts``)
     - 11 min 14 s
   * - global route with repair
     - 9 min 7 s
   * - detailed route
     - 52 min 42 s

Detailed routing left 25,135, 2,937, 1,663, 17, 1, 1 and 0 markers after iterations 0 to 6, with a peak of 31.1 GB. The routed wire is 678,100 um with 898,754 vias, 19% less wire than route-6, as the scan enable no longer runs through a chain of repair buffers across the die. A CI dry run (ci-11) shared the machine during the detailed route.

route-9: one uninterrupted release run
--------------------------------------

route-9 is one uninterrupted ``make signoff`` on a fresh clone with ``build/`` linked to an empty cache folder and the lock folder beside the clone, on 8 threads for the flow and 14 for the sign-off run. It was started at 376517d at 12:55 and the clone was moved to 89c8d81 during synthesis; that commit changed only the switchover testbench and documents, none of them a flow input. Against route-8 the flow differs in two settings: the M8 supply straps run on the feed-point rows (``PDN_M8_OFFSET``), and every clock port drives its tree through the SLVT BUFx16f.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-9
     - route-8
   * - synthesis, floorplan, grid, scan replacement
     - 2 min 48 s
     - 3 min 21 s
   * - global placement, scan stitch, placement
     - 14 min 23 s
     - 16 min 34 s
   * - clock trees, scan reorder, setup repair, hold repair
     - 10 min 31 s
     - 11 min 14 s
   * - global route with repair
     - 8 min 59 s
     - 9 min 7 s
   * - detailed route
     - 51 min 25 s
     - 52 min 42 s
   * - ECO with full reroute
     - 62 min 49 s
     - 90 min 18 s
   * - slew swaps, finish, GDS
     - 5 min 0 s
     - about 7 min
   * - flow in all
     - 2 h 36 min
     - 3 h 10 min

Global route used 23.91% of the resources with no overflow, with setup +10.6 ps and hold -10.4 ps on estimated wires (route-8: +10.3 and -10.4). Hold repair after the trees ended at +12.3 ps in ``scan_shift`` and +15.0 ps in the functional modes, as in route-8. Detailed routing left 25,039, 2,802, 1,582, 39, 4, 4 and 0 markers after iterations 0 to 6, with a peak of 30.9 GB. The routed wire is 678,158 um with 899,558 vias. The final database holds 87,356 cells before fill (995 SLVT), with setup +12.9 ps and hold +12.3 ps at SS in the flow's own check.
