Meldorf-IWF design review
=========================

The plan was reviewed against the requirements before design work, by reviewers who saw only those two documents and worked concrete cases through them. A second review of the plan added R1 to R6. After the plan changed (sample buffers in the buffer manager, the PLL loop, the option switch sequencer, SEQ_ID placement from a start SEQ_ID), a fresh review of the changed plan added C1 to C10. A further change (lane outputs gated by the lane reset, chains restitched leaf by leaf after the clock trees) was reviewed the same way and added L1 to L3. The closure changes (the outline fixed at the RTL freeze, the planned size corrected from measured counts, M7 supply pairs at most 5 um apart with a drop budget, clock gates split into leaf copies with an insertion budget) were reviewed the same way and added P1 to P8. The grid change after route-8 (M8 straps on the feed-point rows, with a measured drop budget) and the SLVT clock port buffers were reviewed the same way and added G1 to G10. The changes of release 1.1 (M8 straps on a 10.8 um pitch, the ``core_clk`` tree's buffers in SLVT, and the lane clock stage that makes the lane paths' buffers inverter pairs and sizes their cells) were reviewed the same way and added N1 to N9. The second candidate for release 1.1 (the ``core_clk`` clock gates in SLVT with the tree's buffers, the lane clock stage without its size search, and a clock slew step at the start of the ECO) was reviewed the same way and added N10 to N18. The owner's plan for the revisions after release 1.1 came with its own review, RV1 to RV6. The release 1.2 flow (the clock slew stage before routing, hold repair on the global route by path class, and an ECO that routes only what it changes) was reviewed the same way and added S1 to S8. The release 1.3 change (the servo's re-seed on a run of rejected samples, made as a functional ECO) was reviewed the same way, on the plan and the interface specification with the change applied, and added E1 to E11. Release 1.3's repairs (delay records with their port and a hold for each port in the servo, FIFO active flags cleared at once by their reset ports, the frame timer's grid kept across a frame sync, frame numbers carried with their words) and its new layout were reviewed the same way, on the plan, and added F1 to F11. The clock ECO of release 1.3's layout (registers on branch nets moved to leaves, lane clock inverter thresholds) was reviewed the same way, on the plan, and added K1 to K8. Each row gives the failing case as found, its severity, the fix now in the design, and the test or run that covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The core clock runs free while the servo steers the lane clocks. At +10 ppm a framer that writes a word every three core cycles sends 368.6437 M words/s against 368.6400 M read, and a small egress FIFO margin overflows within about 1 ms. Following a trimmed position that skips a value would drop a word instead.
     - serious
     - A lane-word accumulator of the frame timer steps once per option-10 lane word and never skips one. Framers write one word per step, every third at option 7, and containers open on a compare of at least.
     - bench ``dr_timing``
   * - DR2
     - Four one-sample containers at sample positions 0 to 3 of one lane all need a pool read in one basic frame. With a read slot every other cycle the fourth reaches the egress FIFO at e8, past the seven-cycle bound.
     - serious
     - Each context keeps up to three pool words in its sample buffer, read ahead in order of need, so a gate opening packs only buffered samples (e0 to e3). The plan carries the prefetch proof.
     - bench ``dr_pool``; the framer's gate-to-FIFO assertion and the buffer manager's empty-take assertion in every run
   * - DR3
     - Two lane reads one cycle apart on one bank sequence keep a bank busy for two cycles. A write that waited one cycle for that bank meets the second read on the single-port macro.
     - moderate
     - A write waits in its holding register until its bank is free, and the classifier stalls while the register is full.
     - bench ``dr_pool``; the buffer manager's read-and-write assertion in every run
   * - DR4
     - The lane mux select and enable flops are scan flops. A shift pattern that loads 0 into an enable flop stops the lane clock, so the lane chains shift fewer times than the rest and their unload fails.
     - serious
     - A static test mux after each glitch-free stage passes ``cpri_clk_10`` while ``scan_mode`` is 1.
     - scan shift simulation of the final netlist (not yet run); ``scan_shift`` timing
   * - DR5
     - The MAC marks an FCS error only with the end of frame. About 88 pool words of a 1,500-byte frame are written before the mark and would be played at their air time.
     - serious
     - A message is written into an uncommitted slot and committed only at a good end. An uncommitted slot plays as zero samples.
     - bench ``errors``
   * - DR6
     - A lost SEQ_ID 7 lets message 8 take its place, so every later sample leaves 520.8 ns early. Messages 8 and 9 swapped both play in the wrong slot.
     - serious
     - A message's slot follows from its SEQ_ID distance to the context's reference. A lost message leaves only its own slot empty, which is counted, and a late one lands in place if its slot has not started playing.
     - bench ``dr_pool``
   * - DR7
     - With ``scan_en`` held at 1 the inserted clock gates pass no edge in OpenSTA, and with it held at 0 the scan inputs are off, so no flow scene sees a Q to SI path. At FF a chain neighbour clocked a little later fails hold.
     - serious
     - Every flow scene leaves ``scan_en`` free, so shift paths get hold repair in the flow.
     - flow hold repair in ``scan_shift`` at FF with ``scan_en`` free (run hold-3: 12,183 endpoints, 14,678 buffers, one macro address pin left at -40.8 ps); ``signoff`` on the routed database (run signoff-full-1): hold in ``scan_shift`` at FF -2.2 ps on one path from the ``scan_in[14]`` port, 1 of 51,047 endpoints; every register-to-register shift path meets hold
   * - DR8
     - RVT clock buffers and gates are about 1.25 times slower than LVT, which takes the tree to the farthest sinks at the south end of the pair channels to about 375 ps, past the 350 ps limit.
     - moderate
     - Clock buffers and gates are LVT, and the insertion to the channel ends is derived in the plan.
     - own clock check after global route, estimated wires: 426.0 ps at SS to the latest ``core_clk`` sink, a macro clock pin in the east pair, and 256.4 ps at FF (run route-1), so the limit is missed at SS; on the routed database with extracted wires (route-5), the macro clock pins at SS are reached at 389.6 to 399.2 ps and the latest ``core_clk`` register at 440.4 ps, 259.3 ps at FF: still missed at SS
   * - DR9
     - The unit estimates add up to about 52,000 synthesized cells, and scan, hold buffers and the tree take 16 contexts past 55,000 placed cells.
     - moderate
     - The first synthesis counts cells and flops, and ``NUM_CONTEXTS`` is set from that count to come nearest 50,000 placed cells.
     - synthesis and placement counts in runs/
   * - R1
     - Nothing ties the lane clocks to the frame timer. A PLL output 0.1 ppm away from the timer gains or loses 37 lane words a second in the egress FIFO, which fails within a second.
     - serious
     - The servo's PLL loop steers ``pll_freq_word`` from lane 0's egress FIFO fill, which the write side sees through the FIFO's Gray read pointer, so the fill stays at its target.
     - bench ``dr_timing`` with the bench's PLL model started off frequency
   * - R2
     - Message 103 with a corrupted SEQ_ID that reads 102 lands in slot 102, which holds committed IQ waiting to play, and its bad end comes too late to undo the writes.
     - serious
     - A message is dropped at its header when its slot is committed, is being written by the other port, or is the slot now playing. Only committed slots play as IQ.
     - bench ``errors``
   * - R3
     - The sign-off SDCs held ``scan_en`` at 1 in ``scan_shift``, so no flop behind a clock gate had a clock in shift, and their shift paths went unchecked.
     - serious
     - The ``scan_shift`` SDC leaves ``scan_en`` free, as the flow does.
     - ``signoff`` timing in ``scan_shift`` (not yet run)
   * - R4
     - A basic-frame accumulator with a step of 2^32 / 3 drifts from the nanosecond accumulator by 0.086 lane words a second, which the servo never sees, so the pool overruns after hours.
     - serious
     - The lane-word accumulator counts in units of 1/1,152 ns, adds 1,152 times the nanosecond increment and wraps at 3,125 ns, so both accumulators stay exactly in step.
     - the frame timer's assertion that the word increment is exactly 1,152 times the nanosecond increment, in every bench run; ``make unit`` (1,152 steps in every 3,125 ns over 12 million cycles with trims and syncs)
   * - R5
     - An option write drives the muxes at once, while the framers still write the old format and leftover words in the egress FIFOs delay every later frame.
     - serious
     - A sequencer stops both framers at a basic frame, switches the muxes, waits until both new clocks run, clears the egress FIFOs and restarts at the next basic frame.
     - bench ``option_switch``
   * - R6
     - Nothing says which SEQ_ID plays at a context's air time, and slot = SEQ_ID mod slots breaks at the wrap from 65,535 to 0 when the slot count is not a power of two.
     - serious
     - Each context has a start SEQ_ID, the message whose first sample plays at the air time. Later messages are placed by their SEQ_ID distance, modulo 65,536, from a reference that advances as slots are played.
     - bench ``dr_pool`` with a start SEQ_ID just below the wrap
   * - C1
     - 24 contexts with a common air time all read their first word, in bank 0, in one burst. A pool write held for bank 0 waits 24 cycles, the next one for bank 1 another 24, and the ingress FIFOs of two full-rate ports overflow.
     - serious
     - A pool write that has waited one cycle makes the scheduler skip contexts whose next read falls in its bank, so a write waits at most three cycles.
     - bench ``dr_pool`` (same-bank reads against writes); the buffer manager's read-and-write assertion in every run
   * - C2
     - Lowest fill first lets 23 contexts that start reading ahead outrank a context playing at full rate, which runs dry at t = 36 in the worst case with more than 16 contexts.
     - serious
     - Playing contexts are served before contexts that read ahead. The plan's prefetch bound is redone with the two-cycle steps of a trimmed timer.
     - the buffer manager's empty-take assertion in every run; not yet run at 24 contexts
   * - C3
     - A lane reset clears the mux enables, so the lane clock stops, and the lane's own reset synchronizer could never release.
     - serious (of the plan text)
     - Each enable stage has a reset synchronizer in its own source clock, so the clock comes back after the reset and the lane domain then leaves reset. The plan now says so.
     - bench ``resets_alone`` and ``resets_together``
   * - C4
     - A fixed FILL_TARGET above the fill that the start level gives makes the PLL loop move the lane latency by one to three words, and a long lane reset winds its integral up and moves lane 1's clock.
     - moderate
     - The loop takes its target from the first fill after lane 0 starts, and holds while lane 0 is stopped. FILL_TARGET reads the target.
     - bench ``servo`` and ``dr_timing``
   * - C5
     - The interface promised that a frame or request in the first cycle after a reset ends is served, which the reset synchronizers' two to three cycles make false.
     - moderate
     - The interface now gives the cycles in which the outcome is free and says from which cycle a transfer is served.
     - bench ``resets_alone`` and ``resets_together``
   * - C6
     - The commit deadline of "12 samples before the first sample" was wrong by up to 4 samples and depended on arbitration.
     - moderate
     - The interface gives a window: committed more than 12 samples ahead always plays, after the first sample never; in between the outcome is free.
     - bench ``errors`` (late message) and ``dr_pool``
   * - C7
     - Each Ethernet domain holds about 1,400 flops, more than its one 1,000-flop chain.
     - moderate
     - Each Ethernet domain takes two chains and the core 23.
     - floorplan and scan check in CI (chains of at most 1,000 flops)
   * - C8
     - Outcomes left open: samples of a container beyond the new option's IQ block, the status bits' set and clear rules, and which of two headers aimed at one slot is dropped.
     - minor
     - The interface now states each one.
     - bench ``option_switch`` and ``regs``
   * - C9
     - The lane-clock pulse check has no margin at gate level, where unequal rise and fall delays shorten one phase in every cycle.
     - minor
     - The pulse width is measured at the mux output in a zero-delay simulation of the final netlist, where each pulse equals a source phase.
     - switchover simulation of the final netlist (not yet run)
   * - C10
     - A crossing bound of one faster period plus the 80 ps of skew that it ignores lets a Gray pointer that changes on consecutive core edges mix three values.
     - minor
     - Pointers and handshake levels are bounded to 80% of the faster period. Stored FIFO words, which wait two destination edges, take one destination period.
     - ``signoff`` timing (not yet run); the flow's placement timing
   * - L1
     - Were the output gate to follow the reset port, it would open about four source edges before the first lane edge after a reset from power-up (10.9 ns at option 10, 32.6 ns at option 7), and the registers' power-up contents would go out.
     - serious
     - The gate follows the lane domain's own reset synchronizer, which releases two lane edges after the clock has returned, when the registers have been cleared. The plan now says so.
     - sign-off's gate-level bench from random starts on the synthesized and the globally routed netlists (run gatesim-gr4, pass); ``make xprop-sim`` on the route-4 netlist (pass)
   * - L2
     - A lane reset that falls within a word changes the outputs inside the window that the output budget keeps stable, so the PCS can capture a mix of the word and zero.
     - moderate
     - The interface now says that the word during which the lane reset is asserted is undefined and that the PCS lane must be reset with the lane.
     - bench ``resets_alone`` (idle words from the third lane sample in reset); the mixed word itself is not simulated
   * - L3
     - The chain rules are checked in CI on the database after global placement, so the chains restitched after the tree are not checked there.
     - minor
     - The restitch uses the same procedure as the first stitch, which never ends a chain on a synchronizer's first stage, and writes the chain report that the scan shift simulation compares against.
     - ``make scan-sim`` on the restitched netlist; sign-off's crossings check on the netlist
   * - P1
     - The drop budget is taken at 0.7 V, while the targets stand at SS, 0.63 V, where 3% is 18.9 mV and 3 mW per SRAM is 4.8 mA. The M9 and M8 term works out at 8 mV rather than 6 mV at 0.7 V.
     - serious
     - The budget is now stated at 0.63 V with the M9, M8 and M7 terms corrected (about 14 mV in all). The finding's M5 term of 6 mV took a strap's whole current over one 5.4 um run; each M6 crossing feeds only its own 10.8 um segment (0.1 mA), so that term stays at about 1 mV. Sign-off supplies the grid at 0.7 V, so the block is held to 2.4% there.
     - ``signoff`` ir on route-6 (runs/ir.rst)
   * - P2
     - The 3% rests on a feed point every 32.4 um on M9, which the chip has not promised. At twice the pitch the M9 and M8 term alone would reach 24 to 32 mV, and the chip's own drop adds to the block's.
     - moderate
     - The integration notes give the feed points, their pitch and the current per point, and say that the block's drop counts against the share of the 3% that the chip gives it. No change to the grid.
     - ``signoff`` ir reads the same feed points (signoff/power_sources.toml)
   * - P3
     - Dense M7 supply pairs across the whole block take about a third of the M7 tracks outside the kept stripes, where the bank buses leave the pair channels northward.
     - moderate
     - None in the grid. Global route of route-6 uses 3.3% of M7 with no overflow on any layer, so the tracks are not short. Pairs only over the macro band remain an option if M7 fills.
     - route-6 global and detailed route (runs/route.rst)
   * - P4
     - The plan does not say where the macro clock buffers join the split tree. Hung on a gate-tree leaf, a macro would be clocked about 74 ps before the latest flops, over the 80 ps skew limit once extracted. The budget table's total and its count of stages were also wrong.
     - moderate
     - Each macro buffer is fed from the register tree's net above its nearest leaf, never from the gate tree, and cts-4 and cts-5 place the macro pins inside the flops' span. The table now sums to 341 ps over seven cells. Clocking the macros early on purpose, to spare hold buffers on their inputs, has not been tried.
     - ``own-clocks`` on route-6 at SS and FF in every mode; ``signoff`` equiv on the final netlist with the gate copies
   * - P5
     - The planned size departs from about 50,000 cells, and stays at eight contexts where the product has sixteen antenna-carriers.
     - moderate
     - None. The context count may be set from 8 to 24 to come nearest the planned size, and eight is already the nearest. The count excludes taps, and the README gives both figures.
     - ``own-cells`` on route-6
   * - P6
     - The ±10% band cannot catch a missing scan shift hold repair (-7,616 cells still lands inside it).
     - minor
     - None yet. The hold buffers of each run are counted stage by stage in runs/hold.rst.
     - runs/hold.rst
   * - P7
     - The Modes section said that every mode is repaired together as scenes, while hold is repaired one mode a session, and the option-7 session was missing from the size table.
     - moderate
     - The plan now says how each repair runs: setup with all modes loaded, hold in three sessions in turn, each keeping the others' buffers. func_opt7 had no hold miss left after the other two sessions (0 buffers in route-5 and route-6).
     - ``signoff`` slack at SS and FF in all three modes on route-6
   * - P8
     - The utilization check is undefined once the placed design reads about 55%, and the die is 1.390:1 while the core is 1.400:1.
     - minor
     - None. own-floorplan reads the cell area stored at the floorplan stage and the core's aspect, as the plan states.
     - ``own-floorplan`` on route-6
   * - G1
     - The block takes the whole 3% of this level, and a chip that places twelve copies must share its own limit between its levels. The new grid uses 1.86% (13 mV at 0.7 V) on route-8's database.
     - moderate
     - None in the block: the locked limit of this level is 3%. The integration guide gives the block's drop, its feed assumptions and that the chip's share of the limit is the chip's to set.
     - ir check of route-9 (signoff-full-4); integration guide, Power
   * - G2
     - The M8 straps sit on the block's own feed rows. A copy mirrored about x, or abutted above another off the 32.4 um bump grid, has its rows 10.5 to 16.2 um from the M8 straps and reads 3.24% to 3.65%.
     - serious
     - The integration guide requires each copy unmirrored with its feed rows under the bumps, on a 32.4 um placement grid. M8 on a 10.8 um pitch would lift that constraint (2.26% worst at any offset) and is left for the next run through the flow.
     - ir-exp-2 (analyze_power_grid with moved feed points, outside the flow)
   * - G3
     - The plan did not say how many straps and feed points each net has, or whether VDD and VSS share the 32.4 um pitch.
     - moderate
     - The plan states eight M9 and five M8 straps a net, five feed points a strap, 40 a net and 80 bumps a block.
     - design plan, Power; signoff/power_sources.toml from make power-sources
   * - G4
     - The paragraph on the measured drop did not match its table: the M9 run was figured as one path where the current splits two ways, the load was taken as even, and M7 was called negligible though it held 0.41 points.
     - moderate
     - The paragraph was rewritten from the measured rows, with the current split, the per-point currents over the macros and elsewhere, and the new grid measured layer by layer as well.
     - ir-exp-1 and ir-exp-2
   * - G5
     - The IR check supplies 0.7 V with typical power while the timing targets sit at 0.63 V, and the plan mixed the two.
     - moderate
     - The plan states that the limit is judged as sign-off judges it (0.7 V, the workload's typical power) and what 0.63 V would change.
     - design plan, Power
   * - G6
     - The macros' 3 mW each comes from a typical-only Liberty view and was not marked as such.
     - minor
     - The plan marks the macros' 3.1 mW each as the clock-pin energy of their typical view, against the 3 mW assumed.
     - power check of route-9 (signoff-full-4)
   * - G7
     - With the SLVT port buffer, core_clk insertion at SS is 346.6 ps on a copy of route-8, 3.4 ps inside the 350 ps limit, and the insertion budget table still shows the LVT buffer.
     - moderate
     - The SLVT buffer is in the clock tree stage, and the figure is read again on a full run.
     - own-clocks on route-9
   * - G8
     - The lane clocks' steady duty-cycle distortion leaves one phase 8 to 34 ps under half the option-10 period on every lane flop, so the pulse rule fails with no switch made. The SLVT port buffers also change the lane clocks' rise and fall delays.
     - serious
     - No change to the rule. The miss is listed in the README and in the switchover record, since no buffered tree with unequal rise and fall delays meets it. The switchover simulation reads it again on route-9.
     - switch-sim on route-9 (its STRICT lines)
   * - G9
     - The chip balances core_clk across twelve copies, and needs the block's minimum and maximum clock latency at each corner and mode.
     - moderate
     - The hand-off writes the timing models of each mode at SS, TT and FF, one corner a session, and the integration guide tabulates their clock latencies.
     - make handoff (handoff-3 on route-9)
   * - G10
     - The plan does not quote the SLVT share after the port buffer change.
     - minor
     - None beyond the own check, which holds the share to 32%.
     - own-cells on route-9
   * - N1
     - The lane clock stage cannot close the pulse rule as the plan reads it (neither phase under 1.3563 ns), since the phases sum to the period and any spread or source duty off 50% shortens one. If the rule meant the high pulse alone, route-9 would already meet it (its short phase is the low one), and a stage that drives the spread to zero whatever its sign could put the high phase under.
     - serious
     - None to the rule: it is read for both phases, as in release 1.0, and stays a listed miss whatever the residue. The stage reduces the size of the spread, and the switchover simulation reports the shortest high and low phases at every lane flop.
     - switch-sim on route-10 (its STRICT lines)
   * - N2
     - The feed-offset sweep of ir-exp-2 has its worst reading at 14.85 um (2.26%), where the VDD points are nearer an M8 strap than at 5.4 um (2.08%), so distance alone does not explain it, and 16.2 um was run only on the old grid. At 0.63 V, 2.26% would be about 2.8%.
     - moderate
     - The sweep is repeated on route-10's final database with its own powers, for both nets, over one M8 pitch (10.8 um, over which the grid repeats) in steps of at most 1.35 um, with each net's midway offsets and the placements of the integration guide, 18 offsets up to 28.21 um.
     - ir-sweep-10
   * - N3
     - The lane clock stage is tuned on placement parasitics, where the pairs alone read 10.8 ps against 3.6 ps on route-9's extracted database, so routing may undo its sizing. The plan did not say where the stage runs against the repair stages.
     - moderate
     - The stage runs after the scan restitch and before setup repair and the three hold repair sessions, so every mode's hold is repaired on the changed lane trees. The routed result is read by the switchover simulation and a trace of route-10.
     - route-10 (switch-sim, trace-clock)
   * - N4
     - The all-SLVT core_clk tree was measured at SS only and off the flow. The clock gates stay LVT while the buffers that balance them become SLVT, so FF skew, hold and the hold-buffer count are unknown.
     - moderate
     - The tree is read in the flow at SS and FF in every mode by the own clock check, and hold and the cell count by sign-off and the own cell check.
     - own-clocks and own-cells on route-10, slack in its sign-off run
   * - N5
     - The lane clock stage bounds insertion (360 ps), skew (60 ps) and slew (60 ps at the flops) at SS without the derate in option 10 only, while the limits are derated, apply in option 7 as well and cover every clock pin.
     - moderate
     - The bounds leave 18 ps under 400 ps with the 5% derate. The own clock check judges every mode and corner with the derates and the slew at every tree pin.
     - own-clocks on route-10
   * - N6
     - The new M8 pitch frees the feed rows in y only. The die is 245.862 um wide, 19.062 um over seven pitches of 32.4 um, and the M9 strap positions in x are not in the plan.
     - minor
     - The integration guide already gives each M9 strap's x position from the abstract, so the chip's bump columns can be matched to them. A copy mirrored about the y axis puts the straps of each net where the other net's were and is not allowed.
     - integration guide, Power (strap table from the abstract)
   * - N7
     - The plan gave no SLVT share after the changes, said that the other trees stay LVT though the lane clock stage may pick SLVT, and would replace the SLVT port buffer of cpri_clk_10 by a pair.
     - minor
     - The plan says which cells each threshold rule covers. The share is read on route-10.
     - own-cells on route-10
   * - N8
     - The plan said that every feed point reaches M8 through the via stack under it, but the VDD points at y 18.351 lie 0.41 um below their M8 strap.
     - minor
     - The plan says that each feed point lies within half a micron of an M8 strap of its net, as built.
     - design plan, Power
   * - N9
     - The stages that the plan listed for the lane clock distortion summed to 30.9 ps against the 32.6 ps stated, and switch-4 reads 33.0 and 9.0 ps where the static trace reads 32.6 and 6.8 ps.
     - minor
     - The plan adds the port buffer's 1.4 ps (32.3 ps at the traced flop) and gives both measures. The switchover simulation's figure is the one that judges the rule.
     - trace-1, switch-4; switch-sim on route-10
   * - N10
     - The ECO's clock slew step works at the typical corner on register clock pins only, and its own example leaf ends at 56.4 ps against its 54 ps target because the wire holds the slew. A slow-to-typical slew ratio above 1.064 would put that pin over 60 ps at SS, and a larger driver cannot help a wire-bound leaf.
     - serious
     - No change to the step's corner. The 60 ps bar is sign-off's own at the typical corner, and the requirements' rule for building the tree to a slew limit at the slow corner applies to a clock-path slew limit in the constraints, which these constraints do not set. The own clock check holds every clock-tree pin to the Liberty limit at SS and FF in every mode. A leaf that sizing cannot bring under the bar would be split at the tree stage.
     - clocks in route-11's sign-off run; own-clocks on route-11
   * - N11
     - The ECO's clock slew step may swap or upsize an INVx6 of a lane inverter pair, which changes the pair's size ratio at one corner, the same single-corner fit that left route-10 at 8.4 ps at FF.
     - moderate
     - The step lists every driver that it changes, and the lane spread is read after the ECO on the routed netlist.
     - the ECO's clock slew report, trace-clock and switch-sim on route-11
   * - N12
     - The kept lane configuration, pairs without the search, was judged only by static readings on copies of route-9, and the static and simulated figures have differed by up to 6.7 ps.
     - moderate
     - The switchover simulation on the routed netlist is the figure that the listed miss records.
     - switch-sim on route-11
   * - N13
     - The plan blamed route-10's skew rise on the LVT gate copies, but clock-vt-1 with the buffers alone, the gates left LVT, read 65.9 ps of skew, less than route-9's 69.4 ps. Adding route-10's in-flow difference to the all-SLVT copy gives about 68.5 ps, not 56.8 ps.
     - moderate
     - The plan gives the gate swap as a change to be judged in the flow, with the cause of route-10's rise untraced, and reads the skew at SS and FF.
     - own-clocks on route-11
   * - N14
     - The all-SLVT figure implies 1,051 gate copies (1,410 less 359 buffers), while the plan elsewhere gives 734 copies from 208 gates.
     - minor
     - The 734 copies are route-5's. The SLVT count is read on route-11.
     - own-cells on route-11
   * - N15
     - The drop does not follow the distance from a feed point to its M8 strap (14.85 um read worse than 5.4 um), and the offsets midway between a net's M8 straps (4.61 um for VSS, 6.61 um for VDD, and 17.41 and 28.21 um) and 16.2 um were not run on the new grid.
     - moderate
     - The sweep runs on route-10's final database over one M8 pitch in steps of at most 1.35 um, which the grid repeats every 10.8 um, with the midway offsets of both nets and the placements of the integration guide.
     - ir-sweep-10
   * - N16
     - Dropping the placement rule leaves no rule in x, though the feed points must still land on the M9 straps, and a copy mirrored about the y axis swaps the nets' straps. The block also takes the whole 3%, while the requirements share the limit between levels.
     - moderate
     - The integration guide keeps the x rule (bump columns on the M9 straps) and allows R0 and MX only. The 3% is the locked limit of this level, and a chip gives its own levels their shares.
     - integration guide, Power
   * - N17
     - With every core_clk buffer and gate in SLVT, a macro clock, which has no gate copy, gains about 10 ps less than the gated bank-pair registers, which costs hold at the SRAM inputs, where most hold buffers are.
     - minor
     - None beyond hold repair, which runs after the swap. Hold and the hold buffer count are read.
     - slack in route-11's sign-off run; own-cells on route-11
   * - N18
     - The plan named route-10 as the run that builds release 1.1's grid, kept a clause on the lane stage choosing thresholds with the search off, and did not say whether the cpri_clk_10 port buffer becomes a pair.
     - minor
     - The plan names route-11 and says that the port buffer becomes a pair of LVT inverters like every buffer on the lane paths.
     - design plan
   * - RV1
     - A re-seed of the servo on one sample after a step moves the frame phase by that sample's noise, and with a count of 1 two spikes in a row re-seed onto a spike and back.
     - serious
     - Release 1.3 re-seeds to the mean of the run of 2^k rejected samples; a step of at most the window stays with the PI loop.
     - bench ``servo_reseed``: lasting step with noise, spikes of seven, steps exactly at the window
   * - RV2
     - New counter flops placed on an existing clock gate count that gate's events, not their own.
     - serious
     - Applies to the ECO only. In the new layout synthesis gives every register its own clock gate.
     - the netlist step's simulation of every register's next state with its gates' enables (eco-diff-7); open: sign-off's equivalence check on route-13
   * - RV3
     - The ECO's new clock pins on a released leaf, sized for 60 ps at TT with only the estimate margin, push its slew past 60 ps and move hold at FF.
     - serious
     - Applies to the ECO only. In the new layout the clock trees are built with every flop in place.
     - eco-13's placement and eco-14's routed hold check (runs/eco13.rst, runs/eco14.rst); open: clock slew, skew and insertion on route-13
   * - RV4
     - A re-seed count of 0 re-seeds every outlier.
     - minor
     - ``RESEED_SHIFT`` 0 turns the re-seed off.
     - bench ``servo_reseed``: the lasting step at ``RESEED_SHIFT`` 0 gives release 1.1's counts
   * - RV5
     - Whole fan-in cones of the changed read data register do not fit the ECO's size.
     - minor
     - Applies to the ECO only, which patched only the registers whose function changed.
     - eco-diff-2 to eco-diff-6 and frozen-1 (runs/eco13.rst, runs/eco14.rst)
   * - RV6
     - The release 1.1 stage times (53 + 67 + 90 min of routing in 4 h 7 min) do not add up to the plan's figures.
     - minor
     - The stage times are read from each run's stages: base-12 took 1 h 38 min to the end of the detailed route.
     - base-12 in runs/single_route.rst; route-12, the candidate's full run, reached the end of the detailed route in 1 h 51 min on a shared machine and stopped in the ECO after 4 h (runs/route12.rst)
   * - S1
     - The clock slew stage reads only register and clock gate clock pins at TT in ``func_opt10``, not the tree's own pins, the other modes or the slow corner.
     - serious
     - Sign-off's bar is 60 ps at register clock pins at TT, and the stage works to that bar. The constraints set no clock-path slew limit; the own clock check reads the slew at every pin of the clock trees at SS and FF in every mode against the cells' limits on the final database.
     - open: route-12 stopped in the ECO, so neither sign-off nor own-clocks read its tree
   * - S2
     - The 42 ps target leaves 0.2 ps of the 17.8 ps margin, which was measured on release 1.1's tree, not on a tree built by the stage; trial-12 ended at 42.1 ps.
     - serious
     - The margin was measured again on trial-12's routed extraction: 20.5 ps on a gate copy that the stage had not touched, and trial-12's worst pin extracted at 58.3 ps. The target is now 39 ps, and sizes aim 1 ps under it. The stage fails only above 60 ps.
     - trial-12's estimate against its extraction; slew-stage-1 (runs/single_route.rst); route-12's stage read 38.8 ps on the estimate (runs/route12.rst), and its extraction was not read, since the ECO stopped
   * - S3
     - Resizing and splitting 19 leaf drivers after the tree is built moves skew and insertion (a split BUFx12 leaf is about 14 ps earlier), and neither is read again before routing.
     - serious
     - None in the stage. Skew and insertion are read on the routed database by the own clock check.
     - own-clocks on trial-12's detailed route (runs/single_route.rst)
   * - S4
     - The stage could swap or resize an INVx6 of a lane inverter pair and undo the lane clocks' duty-cycle correction.
     - moderate
     - The stage leaves inverters as they are and reports them.
     - the stage's report (no inverter read over the target in trial-12 or slew-stage-1)
   * - S5
     - A split half whose pins lie in a bank-pair channel gets its driver placed in the channel's region, which the legalizer keeps for the region's cells.
     - moderate
     - A moved driver leaves the region that it was in and joins the one it lands in before legalizing. Before that change the legalizer moved cells up to 25 um in each round of trial-12; after it, at most 1.4 um.
     - legalizer displacement in slew-stage-1 (runs/single_route.rst)
   * - S6
     - How the class margins combine with the SDC's 8 ps hold uncertainty and the flop margin is not stated.
     - moderate
     - The class figure is the whole margin over the SDC's hold check: a macro clock pin takes 8 + 19 - 13 = 14 ps of uncertainty and is repaired to 13 ps.
     - the stage's log lines in trial-12
   * - S7
     - The global route's 20% slew margin has no allowance for nets that extract above their estimate, so the ECO still buffers some.
     - moderate
     - None yet.
     - route-12's ECO found 22 nets over the 20% margin on the extracted routing and buffered 18 of them with 29 buffers (runs/route12.rst)
   * - S8
     - Clearing a DRT-1231 pin's net does not remove what blocks the pin, the ECO does not name its re-extraction and check, and the plan read as repairing setup one mode a session.
     - moderate
     - The ECO extracts and times every mode at SS and FF after routing; setup is repaired with every mode loaded and hold one mode a session; the stage fails after four attempts.
     - the ECO's check in trial-12 (runs/single_route.rst); the DRT-1231 stop in trial-12 was on untouched nets 7 and 13 um from any new cell, so its cause is still open; route-12's ECO stopped on it in all four attempts, at flop pins 41 to 51 um from any changed cell, and failed; routing the clean detailed route again with nothing changed stops the same way (reroute-1, reroute-2), so the stops are not caused by the ECO's cells (runs/route12.rst); in the router's source the error means that none of the pin's access points lies inside the routing window working on its net, and the release 1.3 ECO's routing stopped so twice at released flop pins up to 54 um from any change, and routed clean once every released net it was not to route was held as special wiring (eco-14, runs/eco14.rst)
   * - E1
     - The plan does not describe how release 1.3 is made as an ECO: no section for the patched modules and their size, the ECO's own sign-off configuration, or an equivalence method for the changed and the unchanged logic.
     - serious
     - Release 1.3 is a new layout from its sources, built by main's flow (design plan, Functional ECO). The ECO's netlist step, layout step and configuration with its ``[frozen]`` table stay in ``eco/`` and run at commit c51fa64.
     - the ECO's runs eco-diff-1 to eco-diff-7, eco-13 and eco-14 at c51fa64 (runs/eco13.rst, runs/eco14.rst); open: route-13, release 1.3's layout, and its sign-off run
   * - E2
     - The new flops must join the routed ``core_clk`` tree and a scan chain after the detailed route, and neither the leaf they join nor the chain is named, while the tree's skew and clock slew margins are small.
     - serious
     - In the new layout the re-seed's flops are clocked, gated and stitched by main's flow with every other flop.
     - open: route-13's clock tree, own clock check and scan shift simulation
   * - E3
     - The re-seed adds a 36-bit add, a shift and a 32-bit add in series to the servo's update stage at 1105.92 MHz, and the shortest spacing of delay samples, on which the plan's claim about the next sample rests, is not stated.
     - serious
     - The one-stage path missed by 105.2 ps at SS on the synthesized netlist, so the re-seeding sample registers the mean and the estimate and reference move one cycle later. The patched specification says that they apply from the next sample, and the plan gives the shortest spacing: a sample needs a message of five records, so samples reach the update stage at least five cycles apart. The assertion ``sample_after_reseed`` checks that no sample meets the move.
     - synthesis timing at SS, +181.3 ps through the servo (runs/servo_reseed.rst, RTL); the assertion in every bench run of bench-5; bench ``servo``: both ports' messages ending 0 to 6 ``eth_rx_clk`` cycles apart, whose samples the port holds keep five cycles apart; bench ``servo_reseed``: a re-seeding sample followed back to back on its port and 0 to 3 cycles later on the other port, the second judged against the new reference (0 and 1 cycles reach the servo five cycles apart); route-13's routed timing, +13.8 ps setup at SS in every functional mode (signoff-full-7)
   * - E4
     - The rule for a ``RESEED_SHIFT`` lowered during a run compares a shift with a count, so the case of a count that equals the new run length is undefined, and a reading of it lets the 4-bit count wrap and the sum overflow.
     - moderate
     - The patched specification now states the rule on the run length 2^k: a rejected sample that finds the count at or above 2^k starts a new run with a count of 1, which is what the patched RTL (``run_over``) and the model already do. A count equal to the new 2^k therefore starts a new run and never re-seeds on a stale length.
     - bench ``servo_reseed``: the shift lowered from 3 to 1 after two rejected samples, from 4 to 2 after ten, from each of 2 to 4 to every lower shift after 2^k - 1, 2^k and 2^k + 1 samples of the new length, and from 7 to 3 after eight; open: the counts between those, and an assertion that the count stays within 15
   * - E5
     - The mean is rounded down, so each re-seed moves the reference down by up to 1 ns, half of it on average, and repeated re-seeds between two paths add up.
     - moderate
     - Open. The plan gives the mean as the sum shifted right by k. Rounding to nearest, (sum + 2^(k-1)) / 2^k, is the proposed change.
     - open: bench case alternating two paths over many re-seeds
   * - E6
     - Any 2^k consecutive rejected samples re-seed, even a burst of outliers on both sides of the estimate, which is not a lasting step.
     - moderate
     - Open. The plan takes every run of rejected samples as a change of path. Requiring each sample of a run to lie within the window of the run's first sample is the proposed change.
     - open: bench cases with alternating outliers and with a burst followed by the old delay
   * - E7
     - The specification does not give the PI loop's integral width, rounding and limit, or the trim's latency after a sample, so the trim after a re-seed cannot be predicted bit-exactly, and the frame phase result for steps just under and just over the window differs without a stated intent.
     - moderate
     - Open in part. The specification now gives the rounding of each division (an arithmetic shift), the integral's saturation at the signed 32-bit range, and that the trim after a sample uses the integral that includes it.
     - open: bench cases at 0.9, 1.0 and 1.1 times the window, and a re-seed with the integral near its limit
   * - E8
     - Requests that meet a re-seed in the same cycle are partly undefined: a ``SERVO_GAINS`` or ``SERVO_WINDOW`` write in a sample's update cycle, and ``SERVO_ENABLE`` written 0 in the cycle of the re-seeding sample.
     - moderate
     - Open in part. The patched specification gives the outcome of a ``SERVO_RESEEDS`` write in the cycle of a re-seed, counter reads during a run, a ``SERVO_GAINS`` write during a run, a disable during a run and a core reset. The two same-cycle cases are not yet stated.
     - open: bench sweep of the write's cycle across the update stage
   * - E9
     - ``STATUS.SERVO_LOCKED`` and ``SERVO_DELAY`` after a re-seed are defined only when the servo had accepted a sample, not for a run that starts straight after the first sample.
     - minor
     - The specification keeps ``SERVO_DELAY`` at the last accepted sample and ``SERVO_LOCKED`` unchanged through a run, and states that the first sample is counted in ``SERVO_SAMPLES`` and sets ``SERVO_DELAY`` and ``SERVO_LOCKED``.
     - bench ``servo_reseed``: one sample after the enable, then 2 and 8 rejected samples at ``RESEED_SHIFT`` 1 and 3, with ``SERVO_DELAY`` and ``SERVO_LOCKED`` read after each
   * - E10
     - ``RESEED_SHIFT`` resets to 3, so software of the earlier release that writes whole ``SERVO_GAINS`` words turns the re-seed off, and the differences that software can see are not listed.
     - moderate
     - The reset value 3 is the plan's. ``ID`` reads version 2, against 1 before. The integration guide lists the differences that software sees (section Changes in release 1.3).
     - bench ``regs``: every register address read after reset against the model, ``ID`` version 2, ``SERVO_GAINS`` 0x03030804 and 0x084 among them
   * - E11
     - Delay samples are also taken from action type 1 messages with their own timestamp, which in a two-step measurement does not carry the sender's transmit time, and with the re-seed such samples would now set the reference.
     - moderate
     - Samples are taken from action type 0 (Request) only, as in the one-way delay measurement section of the eCPRI specification. Request with Follow_Up (1), Follow_Up (5) and every other action type give none.
     - bench ``servo``
   * - F1
     - A port reset falls just before an edge with the write pointer at 9 (Gray 1101). The flag clears at once and that edge zeroes the pointer, a change of several bits, so the core could see a new or mixed pointer before the flag and read stale entries, a stale good end among them.
     - serious
     - Each side's registered copy of the other side's pointer is one stage behind the active flag's synchronizer, so a pointer that a reset clears never reaches the far side before the flag's fall; the plan now says so.
     - bench ``resets_alone`` and ``resets_together`` (port and lane resets during traffic, a random power-up state); the FIFO's occupancy and full-write assertions in every run; open: no case sweeps a reset's fall across the edge at every pointer value
   * - F2
     - Release 1.3 was first asked for as a functional ECO, and as a new layout from changed sources nothing checks that its ports, pins, outline and supply feed rows, which twelve placed copies depend on, match release 1.1's.
     - serious
     - Release 1.3 is a new layout from release 1.1's floorplan, grid and flow scripts, with the outline in the locked limits. Placed by wirelength its pins moved more than 50 um along their edges, so the flow now places every signal pin from a table written from release 1.1's rebuilt global placement.
     - route-13's floorplan placed 480 pins from the table, whose ranges are the integration guide's, and handoff-6's abstract of route-13 has every one of the 480 signal pins on the table's layer and box (``make handoff-pins``, 0 misses; runs/route13.rst); open: the supply pins and grid compared shape by shape with handoff-5's
   * - F3
     - Lane 1 is held in reset while a switch waits for both muxes to report the new clock on, so lane 0 does not restart until lane 1's reset ends.
     - serious
     - None in the design. The interface specification makes a switch wait at step 3 while a lane is held in reset and go on when the reset ends.
     - bench ``option_switch``: a switch written while lane 1 is held in reset keeps ``SWITCH_BUSY`` at 1 for four basic frames, ends after the release, and both lanes restart once at the new option
   * - F4
     - Release 1.1's flow, which release 1.3 reuses, routes again twice after the detailed route, and the router stopped on DRT-1231 in incremental ECO routings, with no fallback in the plan.
     - serious
     - Release 1.1's ECO stages route the whole block again from its guides, not incrementally; the stops were seen only in incremental routings (route-12, eco-14).
     - route-11, rebuild-11 and route-13 completed both routings, and route-14's clock ECO routed the block again from its guides to 0 violations
   * - F5
     - While lane 0 is held in reset, or both lanes flush in a switch, the PLL loop would read lane 0's fill as 0 or as stale values and steer the shared PLL.
     - moderate
     - The loop holds its word and integral while lane 0 is not sending (interface specification, Delay servo and PLL).
     - bench ``servo``: lane 0 in reset for five basic frames, the PLL word holds
   * - F6
     - A hold taken in the same cycle as its port ends the next message has no slack, and the assertion that no sample ends on a full hold would fire.
     - moderate
     - A hold is refilled in the cycle in which it is taken: the tree registers the held sample and the hold takes the new one at the same edge, and the assertion allows that cycle.
     - the exhaustive search of two ports' record interleavings (runs/repairs13.rst); the servo's hold assertion in every bench run; open: a formal property
   * - F7
     - The records of the two ports arrive interleaved, and only the servo is said to keep state for each port, so IQ words of two ports could be packed into one pool word.
     - moderate
     - The classifier and the pool write keep each port's message state, context, slot, address and half word apart.
     - bench ``workload_opt10`` and ``workload_opt7``: both ports at line rate, every sample checked
   * - F8
     - A frame sync in the middle of a context's container leaves undefined what happens to the samples in its buffer and the frame number of the new word 0.
     - moderate
     - The interface specification gives both: contexts keep their sample order at a sync during playout, and word 0 carries X 0, hyperframe 0 and ``SYNC_BFN``.
     - bench ``frame_sync``
   * - F9
     - A sync in the cycle of a grid step is not defined, and the stated two or eight core cycles by which word 0 comes early do not hold at the trim limits.
     - minor
     - The plan now bounds word 0's lead by one lane word of the option in force, and the frame timer's unit test puts syncs at every phase of the grid, the step cycle among them.
     - ``make unit``: syncs at every grid phase at both options, double syncs among them
   * - F10
     - The active flags' clear pins are driven by the reset ports, and in ``scan_mode`` the flags, which are off the chains, drive far-side logic during capture.
     - minor
     - The clear pins are timed as the reset synchronizers' are, from the reset ports' constraints. In ``scan_mode`` the tester holds the reset ports, and the flags follow their side's bypassed reset.
     - route-13's sign-off timing in every mode (signoff-full-7) and its scan shift simulation (``make scan-sim``: 32 chains, 101,480 bits compared), with the flags off the chains
   * - F11
     - Both ports' samples feed one estimate, so if the two paths differ by more than the window one port's samples are always rejected and its runs never reach the re-seed length.
     - minor
     - The interface specification now says that both ports feed the one servo and that their paths must agree within ``SERVO_WINDOW``.
     - none: a statement of use
   * - K1
     - A register moved to a leaf is clocked later, after the ECO hold fix, and the stage only times the result, so a setup or hold miss from the move or from the lane threshold swaps would reach sign-off unrepaired.
     - serious
     - None in the flow. The move delays a register by less than the skew limit, and the plan gives the moved flop's slack before the move (468 ps of setup from it, 88 ps of hold into it at SS).
     - route-14's own check after the ECO: every mode meets setup and hold at SS and FF (+19.9 ps setup and +5.2 ps hold at SS, +7.8 ps hold at FF), and the moved flop reads 437.9 ps of setup slack from it and 59.9 ps of hold slack into it; sign-off timing in signoff-full-10
   * - K2
     - The router can stop on DRT-1231 even on an unchanged route, at pins far from any changed cell, so clearing the neighbours may not help, and the attempts and the end of the fallback were not stated.
     - serious
     - The stage routes every signal net again from the guides, as release 1.1's ECO stages do, and fails if a violation is left. Incremental attempts are kept behind a setting, since the changed nets alone read 486 violations after one iteration on route-13.
     - route-14: the routing from the guides left 0 violations in 78 min; a first start that routed the changed nets alone was stopped at 459 violations in its second iteration
   * - K3
     - A dummy load counted as a tree cell would flag every flop on its leaf, and a register on a gate-tree net has no leaf below it that the search may reach, so the stage would stop on a normal tree.
     - moderate
     - A tree cell is a buffer, inverter or clock gate whose output drives a load, so dummy loads do not count. A register with no leaf below its net stops the stage, which the plan now says.
     - route-14's edit session on route-13's database: one register found and moved, none left; open: no input has shown the stop on a register with no leaf below its net
   * - K4
     - Neither change is checked against clock slew at TT, lane insertion or the CPRI output budgets, and a moved register adds a wire and a load to its leaf after the clock slew ECO.
     - moderate
     - None in the stage. Sign-off reads clock slew at TT and the output budgets, and the own clock check reads insertion, skew and slew in every domain.
     - signoff-full-10 (clock slew at TT, port budgets, slew) and own-14 (insertion, skew and slew in every domain, 144 items)
   * - K5
     - Every picosecond gained at FF costs about three at SS, so no mix may reach release 1.1's phase at both corners, and the plan gave no rule or figure for the chosen mix.
     - moderate
     - The plan gives the rule (the best FF phase among mixes that keep the lane flops at SS above the mux outputs) and the simulated figures of the chosen mix.
     - switch-8 on route-14: 1.3473 ns at SS and 1.3463 ns at FF, release 1.1's figures
   * - K6
     - The choice turns on about 1 ps, less than the static model's known error against the simulation, and the root pair and the inverters left out were not named.
     - moderate
     - The root pair is the lane tree's below the mux, and the cells ahead of the mux are left alone because they set the mux outputs. The chosen mix was simulated on route-13 before the layout took it.
     - run lane-vt-1: ``make switch-sim`` on route-13 with the swaps alone, 1.3473 ns at SS and 1.3463 ns at FF; switch-8 on route-14
   * - K7
     - The release 1.2 candidate drops the ECO hold fix, after which the clock ECO sits, and bars clock cell changes after the detailed route.
     - minor
     - None: the candidate is not main's flow, and the stage follows the hold fix in main's flow.
     - none
   * - K8
     - A gate copy on a branch net clocks its flops one level early, and the stage neither finds nor moves it, nor tests the skew limit itself.
     - minor
     - None in the stage. The own clock check judges skew at every register, those behind gates among them.
     - own-14: ``core_clk`` skew 67.3 ps at SS, 51.6 ps at FF; open: gate copies on branch nets are not searched
