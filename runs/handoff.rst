Hand-off views of route-5
=========================

Run handoff-1 wrote the chip's views of the block from the routed, filled database of route-5: the abstract, nine timing models, the netlist, SPEF, GDS, routed database and the constraints of each mode at each corner, with timing reports and a manifest. It ran as ``make -f Makefile -f flow/handoff.mk handoff HANDOFF_AFTER= HANDOFF_SOURCE=build/flow`` at commit 1a6a907 (with other work's local changes to the plan, the clock tree script and the picture script, none of which the hand-off reads), so it took route-5's files as they stood instead of rebuilding the ``gds`` stage. ``make -n handoff`` lists every flow stage from ``synth`` to ``gds`` ahead of the hand-off, and the full chain was not run. Sessions used 2 threads each, two at a time, at most 2.0 GB each.

Timing
------

Each mode was timed at each corner in an OpenROAD session of its own, with only that corner's Liberty loaded, the route-5 SPEF and the sign-off constraints. The worst slacks equal those of signoff-full-1 to the 0.1 ps that its record gives, in all nine views.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func_opt10, func_opt7
     - -5.29 (11 endpoints)
     - +142.25
     - +195.82
     - +12.38
     - +5.78
     - -2.20 (1 endpoint)
   * - scan_shift
     - +250.18
     - +1,104.11
     - +1,348.20
     - +12.38
     - +5.78
     - -2.20 (1 endpoint)

From ``func_opt10_SS_setup.rpt`` and ``func_opt10_FF_hold.rpt``::

   meldorf_iwf func_opt10 at SS, run route-5, setup
   worst slack -5.29 ps, total negative slack -32.49 ps, 11 violating endpoints
   u_scheduler.g_ctx[4].left_q[4]_reg/D (SDFHx1_ASAP7_75t_L) 1191.52 1196.81   -5.29 (VIOLATED)

   meldorf_iwf func_opt10 at FF, run route-5, hold
   worst slack -2.20 ps, total negative slack -2.20 ps, 1 violating endpoints
   Startpoint: scan_in[14] (input port clocked by core_clk)
   Endpoint: u_regs.ctx_air_time[67]_reg

Views
-----

The abstract was written after the block's eight M7 blockages were removed in the session, because they only keep the block's router out of the kept stripes. Written with them, as a first try did, the abstract obstructed the stripes on M7 from edge to edge, so the chip could not have routed there.

The models were written from the sign-off constraints without ``set_driving_cell``, and with the port delays counted from the clock edge, since ``write_timing_model`` sets them aside in any case. The lane clocks were deleted before writing, so that the lane outputs relate to ``cpri_clk_10`` or ``cpri_clk_7``. Without that, a first model had no arc on the lane outputs, because a model arc can only start at a port and the lane clocks are generated at the muxes. With the reference pins of the sign-off helper still in place, deleting the lane clocks crashed OpenSTA in a later timing run (``enqueueRefPinInputDelays``). The models of that first full run were written but differed: their clock-to-output arcs were 18 ps higher at every load, while the latency arcs were the same. Most likely the helper's timing of the block, derates included, left arrivals that ``write_timing_model`` reused after setting the derates aside. The constraints of handoff-1 time nothing before the model is written.

A probe session (not committed) compared the ``func_opt10`` TT model with the block, at 10 fF on the port:

.. list-table::
   :header-rows: 1

   * - Arrival at the port (ps)
     - ``pll_freq_update``
     - ``pll_freq_word[4]``
   * - block, sign-off derates
     - 363.36
     - 465.60
   * - block, no derates
     - 346.06
     - 443.43
   * - model in a one-instance top, propagated clocks
     - 345.54
     - 442.82

The models therefore carry no on-chip variation. With an ideal clock, an early test model put ``pll_freq_update`` at 46.8 ps, since OpenSTA then takes the 299 ps ``core_clk`` latency out of the arc, so the chip must time the models with propagated clocks.

The kit has one extraction rule set, so one SPEF serves SS, TT and FF. Sign-off's own extractions at the three corners (``build/signoff/full/parasitics``) are identical to each other and to the flow's SPEF apart from the date line.

Read-back
---------

``make handoff`` reads every view back and fails on any miss. The abstract is read into OpenROAD after the kit's technology LEF and compared with the routed database: class, size, the 482 pins with their direction and use, signal pins on M4 or M5 at the edge, supply pins on M9, obstructions on M1 to M9 and none on M7 inside the kept stripes. Each model is read into OpenSTA (``sta``) and compared: its nominal voltage and temperature with the kit's at that corner, its pins with the ports, latency arcs on the six clock ports, an arc on every output, setup and hold on every data input (setup only for the resets in the functional modes), no arc on the pins held by case analysis. It is then linked as the only instance of a top and timed with propagated clocks. A last step requires the earliest and latest output arrivals of each mode to rise from FF through TT to SS, which a fast model carrying the slow clock-to-output would fail. handoff-1: 88 passed, 0 failed.

::

   ok   lef_m7_stripes         8 kept stripes, 0 M7 obstructions in them
   ok   lib_link_func_opt10_SS linked into a top, 245 outputs timed, latest 727.9 ps, earliest 230.7 ps after the clock port
   ok   corners_func_opt10     output_max_ps FF 413.0, TT 526.2, SS 727.9
   ok   corners_func_opt10     output_min_ps FF 128.9, TT 166.2, SS 230.7

``make handoff-fails`` cuts a copy of the abstract to half its length and deletes the ``pll_freq_update`` pin from a copy of the ``func_opt7`` TT model, reads them back in ``build/handoff_broken`` and requires a miss naming each and no other view. The read-back failed, and ``make handoff-check HANDOFF_DIR=build/handoff_broken`` exited with an error::

   handoff-check: 77 passed, 4 failed
   MISS lef_read               build/handoff_broken/meldorf_iwf.lef: ODB-0292
   MISS lib_pins_func_opt7_TT  481 pins for 482 ports, 1 missing pll_freq_update, 0 extra, 0 of another direction

Note that the model without the pin still linked (OpenSTA only warned about the unconnected port) and still passed the corner order, so the pin comparison is what catches it.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - copies and abstract
     - 30 s
   * - 18 timing and model sessions, two at a time
     - 14 min 10 s (each 1.1 to 1.8 min)
   * - read-back and manifest
     - about 5 s
   * - ``make handoff`` in all
     - 14 min 42 s

Not checked
-----------

The GDS and the netlist are copies of route-5's and are not read back by the target. Read once by hand, the GDS has the one top cell ``meldorf_iwf`` with a bounding box of 245.862 x 176.850 um. The routed database and SPEF are read by every timing session. The views were checked in R0 only. Clock uncertainty is left out of the model arcs as OpenSTA writes them, which was read in its source but not measured. The block is not signed off: the five open items of signoff-full-2 stand, and the hand-off must be run again on the final database.

handoff-2 on route-8
--------------------

handoff-2 ran ``make handoff HANDOFF_RUN=route-8`` in route-8's clone at 2badf4a, after the ``gds`` stage, with every flow stage up to date by its hash, so it copied route-8's final files. Its manifest names run route-8 and commit 2badf4a for each file. ``handoff-check: 88 passed, 0 failed``, in 13 min 7 s. The views' worst slacks, each mode and corner in a session of its own (``build/handoff/reports/summary.txt``):

::

   mode        corner     setup      hold  #set #hold
   func_opt10  SS       8.82     19.51     0     0
   func_opt10  TT     117.68     17.60     0     0
   func_opt10  FF     164.28      6.57     0     0
   func_opt7   SS       8.82     19.51     0     0
   func_opt7   TT     117.68     17.60     0     0
   func_opt7   FF     164.28      6.57     0     0
   scan_shift  SS    1065.41     19.51     0     0
   scan_shift  TT    1248.80     17.60     0     0
   scan_shift  FF    1349.41      6.57     0     0

   ok   lef_m7_stripes         8 kept stripes, 0 M7 obstructions in them
   ok   lib_link_func_opt10_SS linked into a top, 245 outputs timed, latest 786.8 ps, earliest 188.5 ps after the clock port
   ok   corners_func_opt10     output_max_ps FF 436.6, TT 562.4, SS 786.8
   ok   corners_func_opt10     output_min_ps FF 108.7, TT 138.2, SS 188.5

As in handoff-1, the GDS and the netlist are copied without being read back by the target, and the views were checked in R0 only. ``make handoff-fails`` was not run again on route-8.

handoff-3 on route-9
--------------------

handoff-3 ran ``make handoff HANDOFF_RUN=route-9`` in route-9's clone at 89c8d81 after the ``gds`` stage, beside route-9's sign-off run, with every flow stage up to date by its hash, so it copied route-9's final files. Its manifest names run route-9 and commit 89c8d81 for each of its 43 files. ``handoff-check: 88 passed, 0 failed``, in 9 min 3 s. The views' worst slacks, each mode and corner in a session of its own (``build/handoff/reports/summary.txt``):

::

   mode        corner     setup      hold  #set #hold
   func_opt10  SS      17.38     19.90     0     0
   func_opt10  TT     120.76     16.51     0     0
   func_opt10  FF     165.73      6.84     0     0
   func_opt7   SS      17.38     19.90     0     0
   func_opt7   TT     120.76     16.51     0     0
   func_opt7   FF     165.73      6.84     0     0
   scan_shift  SS    1061.08     19.90     0     0
   scan_shift  TT    1246.16     16.51     0     0
   scan_shift  FF    1347.67      6.84     0     0

   ok   lef_m7_stripes         8 kept stripes, 0 M7 obstructions in them
   ok   lib_link_func_opt10_SS linked into a top, 245 outputs timed, latest 790.6 ps, earliest 185.0 ps after the clock port
   ok   corners_func_opt10     output_max_ps FF 438.2, TT 564.9, SS 790.6
   ok   corners_func_opt10     output_min_ps FF 107.5, TT 136.1, SS 185.0

The setup figure at SS (+17.38 ps) is the hand-off's own timing with the views' constraints, which leave out ``set_driving_cell``; the flow's check and sign-off read the same database with the drivers in place. The GDS and the netlist are copied without being read back, the views were checked in R0 only, and ``make handoff-fails`` was not run again on route-9.
