Option switchover simulation
============================

The switchover simulation runs the routed netlist of ``meldorf_iwf`` with the delays of the extracted database while IQ traffic flows on both Ethernet ports and both lanes are switched between option 10 and option 7. It measures every phase of ``lane_clk0`` and ``lane_clk1`` at the lane mux outputs and at the clock pin of every flop in the two lane domains, and checks each lane word at the CPRI ports against the frame timer and against the IQ data that was sent.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make switch-sim``
     - ``switch-sim-ss`` and then ``switch-sim-ff``, the second also when the first fails
   * - ``make switch-sim-ss``, ``make switch-sim-ff``
     - writes the corner's SDF of the routed database, turns it into delays of each cell instance, builds the testbench with Icarus Verilog and runs its three runs in parallel
   * - ``make switch-sim-fails``
     - bypasses the enable synchronizer of lane 0's option-10 stage in a copy of the netlist, runs run B on it at SS, and requires it to fail with short pulses on lane 0 and on no lane 1 pin. At the same time it simulates the netlist at SS with equal rise and fall delays, and requires the ``STRICT`` line to count no phase with a 50% ``cpri_clk_10`` and to count phases, the shortest 1.3562 ns, with a 1.3562 ns high phase (see Failing input)

The targets read ``NETLIST`` (``build/flow/final.v`` by default) and the database and parasitics beside it (``final.odb``, ``final.spef``, or ``SWITCH_ODB`` and ``SWITCH_SPEF``). Everything is written to ``build/switchsim``: the SDF, the annotated netlist, the probe list and one log for each run, ``run_A.log`` to ``run_C.log``, and ``switch-sim-fails`` writes its two parts to ``build/switchsim/broken`` and ``build/switchsim/even``. A corner passes only when each of its logs ends in a ``PASS switch_sim_tb`` line and its ``STRICT`` line counts no short phase, so a crash, a missing file or a watchdog stop is a failure. A corner takes about 5 minutes on three threads and under 1 GB for each run.

Delays
------

OpenSTA writes the SDF from ``final.odb`` and ``final.spef`` with the SS or the FF Liberty views of all three thresholds (``tests/switch_sdf.tcl``). The ports are driven by BUFx2 and loaded with 10 fF, as in sign-off, and no case analysis is set, so that both gated clocks of each lane mux get their arcs. The pool macros have a typical view only, so they take 218 ps from clock to read data at both corners.

Icarus Verilog does not annotate this SDF in usable time. Its annotator looks up each SDF instance by a linear search of the scope, and on this flat netlist of 82,710 cells an annotation run had not finished after more than an hour. The SDF is therefore turned into parameters of each cell instance by ``tests/switch_delays.py``:

- The cell models are the kit's, with one module path a pin pair whose rise and fall delays are parameters. Condition-dependent arcs of one pin pair take the largest delay at SS and the smallest at FF.
- Each path delay is the cell arc plus the wire delay to its input pin, because Icarus times a path from the change at the cell's port. A wire whose rise and fall delays differ takes the larger at SS and the smaller at FF.
- In the flops, latches and clock gates each input is also delayed inside the cell by its wire delay, so that data and clock reach the state element with their wire delays. The clock pins are probed there.
- SS uses the SDF's maximum values and FF its minimum values. The wires from the last cells to the output ports are left out.
- The kit's timing checks are dropped, so a setup or hold violation is not flagged as such. It would show as a wrong lane word.
- The models run at 1 ps resolution instead of the kit's 10 ps.

Of the 82,710 cells, 82,706 take delays (the four tie cells have none), with 166,114 arcs and 217,510 wire delays, and no model path is left without an arc.

Testbench
---------

``tests/switch_sim_tb.sv`` drives the block at its ports only. ``core_clk`` runs at 1105.92 MHz, the Ethernet clocks at 390.625 MHz and ``cfg_clk`` at 100 MHz. ``cpri_clk_10`` and ``cpri_clk_7`` come from one PLL at exactly 3:1, with ``cpri_clk_7`` lagging by a set amount in each run:

.. list-table::
   :header-rows: 1

   * - Run
     - ``cpri_clk_7`` lag
     - Phase relation
     - Switch requests
   * - A
     - 0 ps
     - both rising edges together
     - middle, last word, start, middle
   * - B
     - 400 ps
     - the divider output late by 400 ps
     - middle, start, last word, last word
   * - C
     - 1,356 ps
     - ``cpri_clk_7`` edges on the falling edges of ``cpri_clk_10``
     - middle, middle, last word, start

Each run switches from option 10 to option 7 and back twice. Over the three runs, each direction is requested near the start, in the middle and on the last word of a basic frame.

After the resets, the testbench arms frame sync and pulses ``tu_frame_sync``, so that it knows the frame timer exactly: frame 0 starts two core cycles after the sync, and option-10 word w of frame F starts 288 F + 3 w core cycles later (9 w at option 7). The servo and the PLL loop stay off. Context 0 plays on lane 0 from port 0 and context 1 on lane 1 from port 1 (with a VLAN tag), each with a container of 60 samples at position 0, which fits both options, and an air time of frame 7. Each port sends one message of 60 samples for every basic frame, 2.2 frames ahead of it, so both ports carry sustained traffic through every switch. The expected samples come from the generator functions of the reference model, which ``tests/switch_netlist.py`` copies into a package of their own, because Icarus cannot build the model's classes.

A switch is requested for a planned point of a basic frame. The testbench stretches one low phase of ``cfg_clk`` so that the write reaches the core at that point, and it sees where the core took the write at the flop ``u_regs.opt7_req_reg``. The delay from the request to the take is measured on each switch and used to aim the next one.

.. list-table::
   :header-rows: 1

   * - Check
     - Pass when
   * - pulse width
     - at each mux output and each of the 208 lane clock pins, no phase after the first switch request is more than 1 ps shorter than that pin's shortest phase in steady option-10 running (see below), and no pin shows more than 50 ps of duty-cycle distortion
   * - take point
     - the core took the write near the start (first eighth), in the middle (third to fifth eighth) or on the last word of the frame, as planned
   * - restart frame
     - the first frame after a switch taken in frame F is frame F + 2 on both lanes (F + 1 or F + 3 are also allowed within two core cycles of a frame boundary). A take within two core cycles of the end of frame F may reach the framers in frame F + 1: both lanes may then send F + 1 in full in the old option, straight after F, and must restart at F + 3
   * - restart alignment
     - word 0 of the restart frame leaves the port within one lane word of the latency of the earlier frames at that option, and between 2 and 15 lane words after its timer start
   * - word timing
     - every word of a frame leaves within a quarter of a lane word of its frame's latency, word by word against the timer
   * - frame sequence
     - every frame has 96 or 32 words and follows the one before, except that the last frame before a switch may end early and the frame after it is not sent
   * - content
     - word 0 carries 0xBC and the frame's X, hyperframe and BFN with ``ctrl`` 0x80, control words are zero, and every IQ sample equals the one sent for that frame and position, or zero outside the container
   * - idle
     - a lane sends only idle words between frames, and stops only during a switch
   * - activity
     - each lane carries at least 360 samples from messages, and each probe sees at least 200 edges

Words of the last frame that leave after the framers stopped are checked for order and content but not for timing, since they may leave on the new clock. An all-zero word where a sample was expected ends that frame there. The lane words are sampled at the falling edge of the lane clock at the mux output.

Pulse width and duty-cycle distortion
-------------------------------------

The requirements' plain rule is that no lane clock phase be shorter than half the option-10 period, 2.712673 ns / 2 = 1.3563365 ns. The rise and fall delays of the lane clock path are not equal, so a 50% ``cpri_clk_10`` reaches every lane clock pin with one phase shorter than half a period even when no switch is made. At SS the low phase at the lane flops is 1.3233 to 1.3273 ns (33 ps of distortion), at FF 1.3463 ns (10 ps). The plain limit is therefore missed on every lane clock pin in steady option-10 running, at both corners and before any switch, and the simulation cannot pass on it.

The simulation measures each pin's shortest phase in steady option-10 running before the first switch, and fails a phase during the switches that is more than 1 ps shorter than that. A switch thus must not make any pulse shorter than the clock path makes anyway. The plain figure is printed on every run as the ``STRICT`` line, and ``make switch-sim`` fails unless that line counts no phase under half the option-10 period. The testbench derives that limit from the period it drives. Half the period is not a whole number of the simulator's 1 fs time steps, and a 50% source gives phases of 1.356336 and 1.356337 ns, so a phase counts only when it is more than one step (1 fs) under the limit. The target therefore fails on route-5, and will fail on any buffered lane clock tree whose rise and fall delays differ, until the specification states the rule with an allowance for duty-cycle distortion or at the clock source. This is a listed miss, not a switchover effect: the switches themselves make no phase shorter than steady running does.

Up to switch-6 the testbench compared against a fixed 1.356 ns, which the argument ``+pulse_min_ps`` could change, and its ``STRICT`` lines read "phases under 1.3560 ns". A phase between 1.3560 and 1.3563 ns passed that check although it misses the rule. The lines quoted from those runs below are kept as printed. Every shortest phase they report is under both limits, so none of their verdicts changes. The ``STRICT`` line now reads, for example, "0 phases under 1.3563365 ns less 1 fs, shortest 1.356336 ns", with the shortest phase to the femtosecond, and ``+pulse_min_ps`` is refused.

Results
-------

Run switch-1 used the route-5 netlist ``build/flow/final.v`` (route-5, eea61a9) with ``final.odb`` and ``final.spef`` of the same run, and the files of this record in the working tree at 81df792.

.. list-table::
   :header-rows: 1

   * - Corner
     - Runs
     - Result
     - Shortest phase
     - Largest distortion in steady running
     - Wall time (see below)
   * - SS, maximum values
     - A, B, C
     - testbench pass, 12 switches; plain 1.356 ns rule missed
     - 1.3233 ns, low
     - 33.0 ps
     - 4 min 26 s
   * - FF, minimum values
     - A, B, C
     - testbench pass, 12 switches; plain 1.356 ns rule missed
     - 1.3463 ns, low
     - 10.0 ps
     - 4 min 46 s

Run switch-1 took 8 min 40 s for both corners. It was run before the target also required the ``STRICT`` line to count no short phase; under that rule both corners fail. The times in the table are those of each corner's target alone, from the trial runs of the same testbench just before it, and include the SDF, the annotation and the build.

Each run ends with its verdict and the plain pulse figure, for example::

   SHORTEST ss-A pulse 1.3233 ns,  low phase at u_lane_tx1.word_data[33]_reg/CLK (SDFHx1_ASAP7_75t_L) ending at 4097.129 ns
   STRICT ss-A: 324660 phases under 1.3560 ns, shortest 1.3233 ns, largest steady duty-cycle distortion 33.0 ps
   PASS switch_sim_tb ss-A: 4 switches, 210 probes, shortest pulse 1.3233 ns

The shortest phase of every run is a low phase of ``cpri_clk_10`` at a lane flop just after the switch back to option 10 in frame 14, and it equals the shortest phase of the same clock path in steady running. No switch made a shorter one. The mux outputs' shortest phases were 1.3333 ns (lane 0) and 1.3313 ns (lane 1) at SS.

The switches took place as follows. The frame is the frame timer's, and the word counts in the option in force when the core took the write. The restart latency is measured at the falling lane clock edge at which the word is sampled.

.. list-table::
   :header-rows: 1

   * - Run, switch
     - To option
     - Requested
     - Taken at SS (frame, word, ns into it)
     - Taken at FF
     - Restart expected
     - Restart seen, lanes 0 and 1, SS and FF
     - Restart latency in lane words, SS and FF
     - Last frame sent to word
   * - A1
     - 7
     - middle
     - 9, 47, 129.778
     - 9, 47, 129.572
     - 11
     - 11, 11, 11, 11
     - 7.49 and 7.49; 7.47 and 7.47
     - 95
   * - A2
     - 10
     - last word
     - 13, 31, 256.374
     - 13, 31, 256.166
     - 15
     - 15, 15, 15, 15
     - 8.46 and 8.46; 8.43 and 8.43
     - 30
   * - A3
     - 7
     - start
     - 17, 2, 7.708
     - 17, 2, 7.502
     - 19
     - 19, 19, 19, 19
     - 7.49 and 7.49; 7.47 and 7.47
     - 95
   * - A4
     - 10
     - middle
     - 21, 15, 129.783
     - 21, 16, 130.479
     - 23
     - 23, 23, 23, 23
     - 8.46 and 8.46; 8.43 and 8.43
     - 30
   * - B1
     - 7
     - middle
     - 9, 47, 129.778
     - 9, 47, 129.572
     - 11
     - 11, 11, 11, 11
     - 7.54 and 7.54; 7.52 and 7.52
     - 95
   * - B2
     - 10
     - start
     - 13, 0, 7.713
     - 13, 0, 7.505
     - 15
     - 15, 15, 15, 15
     - 8.46 and 8.46; 8.43 and 8.43
     - 30
   * - B3
     - 7
     - last word
     - 17, 95, 259.082
     - 17, 95, 258.876
     - 19
     - 19, 19, 19, 19
     - 7.54 and 7.54; 7.52 and 7.52
     - 95
   * - B4
     - 10
     - last word
     - 21, 31, 256.374
     - 21, 31, 257.071
     - 23
     - 23, 23, 23, 23
     - 8.46 and 8.46; 8.43 and 8.43
     - 30
   * - C1
     - 7
     - middle
     - 9, 47, 129.778
     - 9, 47, 129.572
     - 11
     - 11, 11, 11, 11
     - 7.65 and 7.65; 7.64 and 7.64
     - 95
   * - C2
     - 10
     - middle
     - 13, 15, 129.783
     - 13, 16, 130.479
     - 15
     - 15, 15, 15, 15
     - 8.46 and 8.46; 8.43 and 8.43
     - 30
   * - C3
     - 7
     - last word
     - 17, 95, 259.082
     - 17, 95, 258.876
     - 19
     - 19, 19, 19, 19
     - 7.65 and 7.65; 7.64 and 7.64
     - 95
   * - C4
     - 10
     - start
     - 21, 0, 7.713
     - 21, 0, 7.505
     - 23
     - 23, 23, 23, 23
     - 8.46 and 8.46; 8.43 and 8.43
     - 30


The last frame before a switch to option 7 is sent whole (to word 95). Before a switch to option 10 the last option-7 frame ends at word 30, because the flush clears word 31. The restart latency at option 10 is 8.46 lane words at SS and 8.42 to 8.43 at FF, the same after every switch as at start-up. At option 7 it is 7.47 to 7.65 words, depending on the phase relation, and the same for both restarts of a run. No word left more than 0.001 lane word off its frame's latency. Each port sent 20 messages in each run, and each lane checked about 1,260 words, 790 to 796 of whose samples came from messages.

Failing input
-------------

``make switch-sim-fails`` feeds ``u_lane_mux0.on_opt10_reg`` straight from the input of ``u_lane_mux0.u_sync10.meta_reg`` (an inverter of its D replaces its QN at every sink except the scan chain), so that lane 0's option-10 enable follows the option-7 enable one ``cpri_clk_10`` cycle sooner. With ``cpri_clk_7`` 400 ps late, ``cpri_clk_10`` then resumes 0.5 period less 400 ps after the last option-7 pulse. On the route-5 netlist at SS the run failed as required, with 210 short phases, all on lane 0, at both switches back to option 10::

   FAIL lane 0 pulse: u_lane_mux0.u_test_mux/Y (mux output)  low phase of 0.9403 ns ends at 4083.484 ns, 1.3333 ns in steady running
   FAIL lane 0 pulse: u_egress0.wr_bin_seen[0]_reg/CLK (SDFHx1_ASAP7_75t_L)  low phase of 0.9343 ns ends at 4083.554 ns, 1.3273 ns in steady running
   FAIL switch_sim_tb ss-B: 210 errors, 210 pulses short
   switch-sim-fails: the bypassed synchronizer was caught

The frame checks still passed on that netlist, so the pulse check alone caught it. The target took 4 minutes.

The target also shows the ``STRICT`` limit failing on a phase that the earlier 1.356 ns let through. A second copy of the delays gives every cell arc and wire the smaller of its rise and fall delays for both edges (``tests/switch_delays.py netlist --even``), so that no cell changes the duty cycle and no path is slower than at SS. Two runs on it go alongside run B, both with ``cpri_clk_7`` in phase and one switch to option 7 in the middle of a frame and back on the last word:

.. list-table::
   :header-rows: 1

   * - Run
     - ``cpri_clk_10`` high phase
     - Required
   * - half
     - half the period, 1.3563365 ns
     - the ``STRICT`` line counts no phase, and the testbench passes
   * - short
     - 1.3562 ns (``+clk10_high_ps=1356.2``)
     - the ``STRICT`` line counts phases with the shortest at 1.356200 ns, and the testbench passes

The target fails when either run has no ``STRICT`` line. The three runs go at once, and the whole target took 4 min 52 s in switch-7 (below).

Not covered
-----------

- The delays are the SDF's, applied as instance parameters rather than by the simulator's SDF annotation, with condition-dependent arcs merged and the worse wire edge taken, as described above. Timing checks are off.
- The source clocks are ideal, at exactly 3:1 and at nominal frequency, with three phase relations. The PLL loop, the servo and frame timer trim are off.
- A glitch narrower than a cell's delay is swallowed by the path delay in Icarus, so it does not reach the next pin in this simulation.
- The first option-7 restart of a run has no earlier option-7 frame to be compared with. It is checked against the 2 to 15 word window only.
- One context a lane, 60 samples a frame, with no container that passes the option-7 IQ block, and no lane reset during a switch.
- The switch take is observed at the flop ``u_regs.opt7_req_reg``, which a new netlist must keep by name.
- ``switch-sim-fails`` was run at SS only. A frame started one word late was not tried as a broken input.

switch-2 on route-8
-------------------

Run switch-2 used route-8's netlist, database and SPEF at 2badf4a (the release run's clone). ``make switch-sim`` ran the SS corner inside the first ``make signoff`` and stopped there, since the SS corner failed the plain pulse rule and the target then ran the corner targets as make prerequisites; ``make switch-sim-ff`` was run by hand after it. The target now runs both corners and fails if either does.

.. list-table::
   :header-rows: 1

   * - Corner, run
     - cpri_clk_7 lag, switch points
     - Shortest phase, lane flops (mux output)
     - Steady duty-cycle distortion
     - Alignment and data
   * - SS, A
     - 0 ns, M L S M
     - 1.3223 ns (1.3323 ns)
     - 34.0 ps
     - 4 of 4 switches on the expected frame, no data error
   * - SS, B
     - 0.4 ns, M S L L
     - 1.3223 ns (1.3323 ns)
     - 34.0 ps
     - 4 of 4, no data error
   * - SS, C
     - 1.356 ns, M M L S
     - 1.3223 ns (1.3323 ns)
     - 34.0 ps
     - 4 of 4, no data error
   * - FF, A
     - 0 ns, M L S M
     - 1.3483 ns (1.3503 ns)
     - 8.0 ps
     - 4 of 4, no data error
   * - FF, B
     - 0.4 ns, M S L L
     - 1.3483 ns (1.3503 ns)
     - 8.0 ps
     - **missed**: switch 3 (to option 7, requested for the last word of frame 17, taken 0.67 ns before frame 18) restarts both lanes at frame 18, 2.81 words after the frame timer, where frame 19 at 7.52 words is expected; 196 errors, the samples of frame 18 shifted by eight samples
   * - FF, C
     - 1.356 ns, M M L S
     - 1.3483 ns (1.3503 ns)
     - 8.0 ps
     - 4 of 4, no data error

The plain rule fails at both corners, as in switch-1, on the steady duty-cycle distortion of the lane clock tree, and no switch shortens a phase below the steady one. New in switch-2 is the functional miss of FF run B. The same run passed on route-5's netlist (switch-1) and passes at SS, so the lanes' restart depends on how the switch, taken less than a nanosecond before a frame boundary, crosses into the lane clock domains at the fast corner's delays. The restart logic therefore does not yet hold the frame that ``doc/interface.rst`` gives when the take and the boundary fall that close. Its cause has not been traced; the test stays in and fails. The three corners' run logs are in ``build/switchsim/ss`` and ``build/switchsim/ff`` of the run.

switch-3: the testbench's restart frame near a frame boundary
-------------------------------------------------------------

The miss of FF run B in switch-2 was read word by word in its log. Frame 18 left both lanes at the option-10 word rate, with its samples from word 6 on, which is frame 18 in the option-10 format, sent in full straight after frame 17. The core had taken the write 0.67 ns before the end of frame 17, inside the two core cycles in which the table above already allowed the frame that the core counts as current to be open. The framers therefore saw the switch in frame 18, finished that frame in option 10 as the interface specification's switch sequence says (step 1), and restarted at frame 20. The testbench took the first frame start after the take to be the restart frame, so it judged frame 18 as a restart in the option-7 format, one frame early and with its samples eight places off. The fault was in the testbench, not in the restart logic.

The testbench now recognizes that case: when the take falls within two core cycles of the end of frame F and frame F + 1 follows F on a lane without a stop, F + 1 is the last frame before the switch, its words are checked in the old option, and the restart must be at F + 3 on both lanes. A frame F + 1 sent in the old option after a take anywhere else in frame F still fails as a restart on the wrong frame.

Run switch-3 ran ``make switch-sim-ff`` with the changed testbench on route-8's netlist, database and SPEF (the release clone of route-8), in the working tree at f166e6d plus the testbench change:

.. list-table::
   :header-rows: 1

   * - Corner, run
     - Alignment and data
     - Shortest phase, lane flops
   * - FF, A
     - 4 of 4 switches on the expected frame, no data error
     - 1.3483 ns
   * - FF, B
     - 4 of 4: switch 3, taken in frame 17 word 95 (259.737 ns in), sends frame 18 in full at option 10 on both lanes and restarts both at frame 20, 7.52 lane words after the timer; no data error
     - 1.3483 ns
   * - FF, C
     - 4 of 4, no data error
     - 1.3483 ns

All three runs end in ``PASS switch_sim_tb``; the corner target still fails, because each run's ``STRICT`` line counts phases under the plain limit, then 1.356 ns (8 ps of steady duty-cycle distortion at FF). The SS corner was not run again with this testbench; it has no take within two core cycles of a frame's end.

switch-4 on route-9
-------------------

Run switch-4 is ``make switch-sim`` inside route-9's ``make signoff``, on route-9's netlist, database and SPEF in its clone at 89c8d81 (the testbench of switch-3). Both corners ran, from 16:22 to 16:35. Every run ends in ``PASS switch_sim_tb``, and the target fails on the ``STRICT`` lines alone.

.. list-table::
   :header-rows: 1

   * - Corner, run
     - Alignment and data
     - Shortest phase, lane flops (mux output)
     - Steady duty-cycle distortion
   * - SS, A, B, C
     - 12 of 12 switches restart on the expected frame (F + 2), no data error
     - 1.3233 ns (1.3343 ns)
     - 33.0 ps
   * - FF, A, C
     - 8 of 8 switches on the expected frame (F + 2), no data error
     - 1.3473 ns (1.3493 ns)
     - 9.0 ps
   * - FF, B
     - 4 of 4: switch 3, taken in frame 17 word 95 (259.738 ns in), sends frame 18 in full at option 10 on both lanes and restarts both at frame 20, 7.52 lane words after the timer; the other three on F + 2; no data error
     - 1.3473 ns (1.3493 ns)
     - 9.0 ps

::

   PASS switch_sim_tb ss-A: 4 switches, 212 probes, shortest pulse 1.3233 ns
   STRICT ss-A: 327752 phases under 1.3560 ns, shortest 1.3233 ns, largest steady duty-cycle distortion 33.0 ps
   PASS switch_sim_tb ff-B: 4 switches, 212 probes, shortest pulse 1.3473 ns
   STRICT ff-B: 347680 phases under 1.3560 ns, shortest 1.3473 ns, largest steady duty-cycle distortion 9.0 ps

Each lane carried 790 to 854 samples from messages in each run, and no word drifted from its frame's latency. The switches themselves therefore meet the specification: each restarts on the frame that the interface specification gives, with the expected data, and no switch makes a phase shorter than steady running does. The plain rule of the requirements, no lane clock phase under half the option-10 period, is missed at both corners by the steady duty-cycle distortion of the lane clock path, as in every earlier run: one phase is 33 ps short at SS and 9 ps at FF before any switch. The SLVT clock port buffers of route-9 changed that distortion by 1 ps at most (route-8: 34 and 8 ps). ``make switch-sim-fails`` was not run again on route-9.

switch-7: the limit at half the option-10 period
------------------------------------------------

Run switch-7 tried the changed testbench, ``make switch-sim-fails`` with its new part and ``make switch-sim-ss`` in the working tree at ecde539 with the changes described above. No final netlist was at hand, so the runs used the detailed route of run base-12, a clean rebuild of release 1.1's flow up to that stage (runs/single_route.rst), before the ECO. Its netlist, a SPEF extracted with the kit's rule set and a copy of the database were written into a folder of their own. In that copy, 1,140 nets that share a name with a cell are renamed as the finish stage does, so that the netlist reads back. The timing is therefore close to, but not the same as, that of a final netlist, and the figures below are not route-11's.

.. list-table::
   :header-rows: 1

   * - Target, run
     - ``cpri_clk_10`` high phase, lag, switches
     - ``STRICT`` count, shortest phase
     - Result
     - Wall time of the run
   * - ``switch-sim-fails``, B on the bypassed synchronizer
     - 1.3563365 ns, 400 ps, M S L L
     - 281,760, 0.964337 ns
     - fails as required: 212 short pulses, the 40 printed all on lane 0
     - 3 min 48 s
   * - ``switch-sim-fails``, half on even delays
     - 1.3563365 ns, 0 ps, M L
     - 0, 1.356336 ns
     - passes as required, no pin with distortion
     - 2 min 40 s
   * - ``switch-sim-fails``, short on even delays
     - 1.3562 ns, 0 ps, M L
     - 247,828, 1.356200 ns
     - the testbench passes and the ``STRICT`` line counts the short phase, as required
     - 2 min 48 s
   * - ``switch-sim-ss``, A, B and C
     - 1.3563365 ns, as in the table of runs above
     - 281,184 to 281,732, 1.348337 ns
     - fails on the ``STRICT`` lines alone: every run passes the testbench, with 12 of 12 switches on the expected frame and no data error
     - 4 min 3 s to 4 min 9 s, the three at once

::

   STRICT ss-even-half: 0 phases under 1.3563365 ns less 1 fs, shortest 1.356336 ns, largest steady duty-cycle distortion 0.0 ps
   STRICT ss-even-short: 247828 phases under 1.3563365 ns less 1 fs, shortest 1.356200 ns, largest steady duty-cycle distortion 0.1 ps
   switch-sim-fails: the 50% source on even delays counts no short phase
   switch-sim-fails: the 1.356200 ns high phase was caught
   switch-sim-fails: each broken input was caught and the control passed
   STRICT ss-A: 281732 phases under 1.3563365 ns less 1 fs, shortest 1.348337 ns, largest steady duty-cycle distortion 8.0 ps

With equal rise and fall delays, no probe shows duty-cycle distortion in steady running (0.0 ps). The 50% source's phases of 1.356336 ns are not counted, and the high phases of 1.356200 ns are counted (247,828 over the 212 probes), although the check of the earlier runs, against 1.3560 ns, would have passed them. ``make switch-sim-fails`` took 4 min 52 s in all, with the two SDFs written at once in 40 s and each build done 65 s after the start. ``make switch-sim-ss`` took 5 min 20 s. Its shortest phase, 1.3483 ns at the lane 1 mux output, is a low phase in frame 14, after the switch back to option 10, and equals the shortest phase in steady running (8.0 ps of distortion), so no switch made a shorter one. The FF corner was not run, and ``switch-sim-fails`` ran at SS only.
