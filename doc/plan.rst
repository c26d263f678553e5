Meldorf-IWF design plan
=======================

Meldorf-IWF is the eCPRI-to-CPRI interworking block of a fronthaul gateway. It takes time-domain IQ in eCPRI messages from two 25GbE receive MACs (64-bit words at 390.625 MHz), holds it in a pool of eight 256x128 SRAMs, and plays it out at each antenna-carrier's air time on two CPRI lanes at option 10 or option 7. It is built flat, as the level ``meldorf_iwf``, in ASAP7 on a 1105.92 MHz core clock. What is seen at the ports and registers is given in the interface specification (Meldorf-IWF interface); this plan gives how the block is built.

Data flow
---------

Each receive port has a parser in its MAC's clock domain. The parser checks the Ethernet header, one optional VLAN tag and the eCPRI common header, stamps the frame with the block's time, realigns the payload to 64-bit words and writes records into its ingress FIFO: a header record, the payload words and one end record with the frame's status. A frame that fails a header check leaves one drop record.

In the core domain the classifier takes records from both ingress FIFOs in turn and matches each IQ header's PC_ID against the enabled contexts. The buffer manager places the message in its context's region by its SEQ_ID, gathers payload words in pairs into 128-bit pool words and writes them at an uncommitted slot. At a good end it asks the scheduler to commit the slot. Delay measurement messages go to the servo.

The scheduler keeps each context's playout state: its reference sequence ID and slot, the committed flags of its slots and its read pointer. It issues one prefetch read per cycle at most, to the context with the fewest buffered words, so that each context's sample buffer holds up to three pool words ahead of need. The framers compare the frame timer's lane-word position with each context's container, take the samples from the buffers and write lane words into the egress FIFOs. The lane stages read one word per lane clock cycle and send it to the PCS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - SDC period (ps)
     - Logic
   * - ``core_clk``
     - port, north
     - 1105.92 MHz
     - 904.224
     - classifier, pool, scheduler, framers, frame timer, servo, registers
   * - ``eth_rx_clk0``, ``eth_rx_clk1``
     - ports, west
     - 390.625 MHz
     - 2560
     - parsers, ingress FIFO write sides
   * - ``cpri_clk_10``
     - port, east
     - 368.64 MHz
     - 2712.673
     - lane mux enable stages
   * - ``cpri_clk_7``
     - port, east
     - 122.88 MHz
     - 8138.020
     - lane mux enable stages
   * - ``lane_clk0``, ``lane_clk1``
     - lane mux outputs
     - as selected
     - as selected
     - egress FIFO read sides, lane stages
   * - ``cfg_clk``
     - port, north
     - 100 MHz
     - 10000
     - register port request side

The clocks are asynchronous to one another, except ``cpri_clk_10`` and ``cpri_clk_7``, which come from one PLL at 3:1. Every crossing goes through a Gray-pointer FIFO, a four-phase level handshake (the register port) or a two-flop synchronizer behind ``iwf_sync``, and is bounded in the SDC by ``set_max_delay -ignore_clock_latency`` of 80% of the faster clock's period. The 20% left covers the clock skew that the bound ignores, so the bits of a Gray pointer that changes on consecutive core edges never mix more than two successive values.

The frame timer's integer nanosecond count advances by at most one per core cycle, so its Gray code can be sampled in each Ethernet domain at any time: only one bit changes in any core cycle. The parser converts it back to binary and stamps each frame with it, about three Ethernet cycles late. That constant offset is part of the delay that the servo measures.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Lane clocks
     - Periods
   * - ``func_opt10``
     - ``scan_mode`` 0, ``scan_en`` 0, lane mux select on ``cpri_clk_10``
     - 368.64 MHz
     - functional
   * - ``func_opt7``
     - ``scan_mode`` 0, ``scan_en`` 0, lane mux select on ``cpri_clk_7``
     - 122.88 MHz
     - functional
   * - ``scan_shift``
     - ``scan_mode`` 1
     - ``cpri_clk_10`` through each mux's test path
     - 10 ns on every clock port

One routed database serves all three modes. The flow repairs setup with all three modes loaded as scenes at the slow corner, and hold at the fast corner in three sessions in turn (``scan_shift``, ``func_opt10``, ``func_opt7``), each of which leaves the earlier modes' repairs in place. No stage repairs one mode with a change of its own, so the lane trees below the muxes meet option-10 setup and option-7 hold in one database. Every scene of the flow leaves ``scan_en`` free, because an ICG whose test pin is held at 1 passes no clock edge in OpenSTA. Shift paths then get their hold repair in the flow. The sign-off SDCs hold ``scan_en`` at 0 in the functional modes; in ``scan_shift`` it is left free as well, so that the flops behind clock gates are timed in shift.

Resets
------

Each domain has one active-low reset port, and an ``iwf_reset_sync`` in the domain asserts asynchronously and releases after two clock edges. All other flops use a synchronous reset, because no ASAP7 scan flop has an asynchronous one, with four exceptions. The receive clocks can stop while their port is in reset, and a lane clock stops while its lane is in reset, so the active flag of each ingress FIFO's write side and each egress FIFO's read side is also cleared at once by its raw reset port. The far side then ignores that side's pointers, which keep their power-up values until its clock runs again. Each side's registered copy of the other side's pointer is one stage behind the active flag, so a pointer that a reset clears never reaches the far side before the flag's fall. The flag's input is held at 0 by the side's synchronized reset for two edges after the port rises, so the release of the asynchronous clear never meets a change of the flag. In ``scan_mode`` each reset synchronizer and each ``iwf_sync`` is bypassed by its input.

A crossing whose two sides are reset apart flushes itself. Each side of an ``iwf_async_fifo`` holds its pointers at zero while its own reset, or the other side's reset seen through a synchronizer, is asserted. The egress FIFOs also take a flush from the core side, which acts as a core-side reset. A receive port in reset therefore ends its message in the core as a bad frame, and a lane in reset restarts at the next basic frame, because the lane stage drops words until it sees the first word of a basic frame.

The minimum reset length is 100 ns. The longest chain that a reset must clear is a notice across a crossing: two stages of reset synchronizer, then two stages of ``iwf_sync`` in the far domain. At 10 ns (``cfg_clk``) that is 40 ns, and at 8.14 ns (option-7 lane clock) 33 ns, so 100 ns leaves more than a factor of two.

Units
-----

``NUM_CONTEXTS`` sets the context count, within 8 to 24. It was set at the first synthesis to come nearest 50,000 placed cells (the run records in runs/ give the count).

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Function
   * - ``iwf_eth_parser`` (2)
     - Ethernet
     - header checks, VLAN, eCPRI, realignment, arrival stamp, ingress records
   * - ``iwf_async_fifo`` (4)
     - both sides
     - ingress (66 bits, 16 deep) and egress (73 bits, 16 deep)
   * - ``iwf_classifier``
     - core
     - record arbitration between the ports, eAxC match, port counter events
   * - ``iwf_buffer_manager``
     - core
     - placement, word assembly, write holding register, bank pairs, read pipeline, sample buffers
   * - ``iwf_scheduler``
     - core
     - playout state, committed flags, air time, prefetch order
   * - ``iwf_framer`` (2)
     - core
     - container gates, sample select, control words, pack register
   * - ``iwf_option_switch``
     - core
     - option switch sequence, lane status synchronizers
   * - ``iwf_lane_tx`` (2)
     - lane
     - start at a fixed FIFO level, output registers
   * - ``iwf_frame_timer``
     - core
     - nanosecond and lane-word accumulators, X, hyperframe and BFN counters, frame sync
   * - ``iwf_servo``
     - core
     - delay, outlier rejection, PI loop, PLL loop and frequency word
   * - ``iwf_regs``
     - core
     - register file and counters
   * - ``iwf_csr_port``
     - cfg, core
     - handshake and one-entry mailbox
   * - wrappers
     -
     - ``iwf_sram_256x128``, ``iwf_clock_gate``, ``iwf_sync``, ``iwf_reset_sync``, ``iwf_clock_mux``

Ingress records
~~~~~~~~~~~~~~~

An ingress record is 66 bits: a kind in bits 65:64 and 64 data bits.

.. list-table::
   :header-rows: 1

   * - Kind
     - Data
   * - 1, header
     - 63:56 message type, 55:40 PC_ID, 39:24 SEQ_ID, 23:8 payload size
   * - 0, data
     - eight payload bytes, first in 63:56, realigned from byte 22 or 26 (type 0) or 18 or 22 (type 5); the last word of a type 5 message is zero-filled
   * - 2, end
     - 63:56 status (bit 0 good, 1 MAC error, 2 length, 3 overflow), 55:24 arrival stamp, 23:16 frames lost to overflow before this one
   * - 3, drop
     - 63:56 status (bit 1 MAC error, 2 length, 3 overflow, 4 EtherType, 5 eCPRI header), 23:16 frames lost before this one

The parser starts a frame only with two free FIFO entries, and keeps one entry for the end record. When the FIFO fills inside a frame, the rest of the frame is dropped and the end record carries the overflow bit. A frame that starts while the end record of the last one still waits is not received at all, and is counted in the next end or drop record.

Pool and playout pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The pool has one read and one write per core cycle. Word address bits 2:0 select the bank and bits 10:3 the row, so consecutive words of a context rotate through all eight banks. Each pair of banks has its logic in the channel between the two macros (``iwf_bank_pair``): the address, enable and write data registers of both macros and the pair's read register.

.. list-table::
   :header-rows: 1

   * - Read cycle
     - Stage
   * - r0
     - scheduler registers the chosen context, address and zero flag
   * - r1
     - bank pair registers address and enable at the macro pins
   * - r2
     - macro read (218 ps clock to output at typical) into the pair read register
   * - r3
     - 4:1 pair select into the pool read register
   * - r4
     - word written into the context's sample buffer

A write waits in the holding register while its bank is read in the same cycle, and the classifier stalls while the register is full. Reads never wait. A macro never sees a read and a write in one cycle, which an assertion in the buffer manager checks.

Prefetch. Each context's sample buffer holds three pool words (12 samples) with reads in flight counted. The scheduler issues at most one read per cycle. It serves contexts that are playing before contexts that are reading ahead of their air time, and within each group the context with the fewest words, lowest number first among equals. A context consumes at most two samples per lane word step, so at most one pool word per six core cycles at option 10, and both lanes together consume at most 180 + 180 samples per 288 cycles, which is 0.31 reads per cycle.

The bound follows from the consumers. Only contexts whose containers are in progress consume, and at most two per lane share a lane word, so at most four playing contexts are below three words at any time; contexts reading ahead never go first. A playing context that drops below three words therefore waits at most three cycles behind the others, plus at most two cycles while the scheduler keeps off the bank of a pool write that has waited, and the read pipeline from the pick to the buffer takes seven cycles (the scheduler's two stages and r1 to r4 and the write into the buffer). That is twelve cycles at most. The two words still held (8 samples) last four lane word steps, which are at least 2 + 3 + 3 + 3 = 11 cycles under the largest trim, and 12 at the nominal rate. The margin is therefore zero at the trim limit in the worst placement, and the buffer manager asserts on every take that no sample is taken from an empty buffer.

Write wait. A pool write whose bank is read waits in the holding register. From the next cycle the scheduler skips contexts whose next read falls in that bank, so a write waits at most three cycles while the reads already in the pipeline drain, and the ingress FIFOs, which fill at 0.35 words per core cycle per port, never fill during a wait.

Gate to FIFO. A gate opening must reach the lane's egress FIFO in at most seven core cycles. The samples are already in the buffers, so the gate path holds no pool access. Counting edges from the registered gate event (e0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - e0
     - framer registers the lane-word step, position and per-context gate compares
   * - e1
     - sample select from the context buffers
   * - e2
     - framer pack register (control word or IQ)
   * - e3
     - egress FIFO storage written

The four remaining cycles are kept for registers that replicate the frame timer outputs across the floorplan. The framer asserts the bound on every gate event.

Frame timer
~~~~~~~~~~~

The nanosecond accumulator has 32 integer and 32 fraction bits and adds a registered increment every core cycle, so the add closes in one cycle with nothing else in its loop. The nominal increment is 10^9 / 1,105,920,000 ns, 0xE77B425F in units of 2^-32 ns.

The lane-word accumulator counts in units of 1/1,152 ns with 32 fraction bits. It adds 1,152 times the same increment every cycle and subtracts 3,125 when it passes it, and each such wrap is one option-10 lane word step. Because 1,152 lane words take exactly 3,125 ns and the two accumulators always add the same increment, the lane words never drift from the nanosecond count. The product of the increment and 1,152 (a shift and an add) is computed outside the loop, and a new trim loads both increment registers in the same cycle. The step comes nominally every 3 core cycles, and 2 or 4 cycles apart now and then when trimmed. Every step advances the option-10 word position (0 to 95), and every third the option-7 one (0 to 31). Position 0 starts a basic frame and advances X, the hyperframe number and BFN.

A frame sync leaves the accumulator as it is. It gives word 0 of the new frame at once and drops the next step, or at option 7 the steps up to the next option-7 word, so word 0 takes the place of one word of the running grid and the number of words in flight does not change. That word 0 reaches the egress FIFO early by less than one lane word of the option in force. The frame timer's unit test puts syncs at every phase of the grid, the cycle of a step among them, at both options. Because a sync can come one cycle after a word 0, each framer registers the frame number together with the step and carries it with the word to the pack register. An egress FIFO that is written while full loses the word, and an assertion in ``iwf_async_fifo`` reports it.

Servo
~~~~~

The servo reduces the sender's time to 32 bits by a pipelined multiplication of the seconds by 10^9 (13 shifted terms), subtracts it and the compensation from the arrival stamp, and runs the outlier test and the PI loop described in the interface specification. From release 1.3 it also keeps a 4-bit count and a 36-bit sum of the current run of rejected samples. The sum adds the window test's difference in the update stage, where the re-seeding sample also registers the run's mean. The estimate and reference take estimate + mean one cycle later, because the 36-bit add, the shift and the 32-bit add missed the core clock by 105 ps at SS in one stage on the synthesized netlist. The records of the two ports' delay messages can arrive interleaved, so the classifier passes each record with its port, and the servo parses each port's message in its own registers. A good end of a Request moves the message's time, compensation and arrival stamp into its port's hold. The tree takes a held sample, port 0 first, only when the four stages that form the sender's time hold no sample, so samples reach the update stage at least five cycles apart, and the next sample is still tested against the new estimate. A message has at least five records on its port (a head, three data records and an end), so each hold is taken before its port can end the next message. Assertions in the servo check that no sample meets the move and that no sample ends on a full hold. The PLL loop measures lane 0's egress FIFO fill as seen by the write side at each basic frame start. Each pipeline stage closes in one core cycle, so the servo needs no multicycle path.

Option switch
~~~~~~~~~~~~~

The option switch sequencer drives the select of both lane muxes, the framers' run enable and the egress FIFO flush. After a core reset it starts as if a switch to option 10 had been asked for. Its states are: run; stop at the next basic frame start; switch the mux select; wait until both muxes report the new clock on, through synchronizers; flush the egress FIFOs for 64 core cycles; restart at the next basic frame start.

Lane clock mux
~~~~~~~~~~~~~~

Each ``iwf_clock_mux`` is built from instantiated ASAP7 cells so that synthesis keeps its structure. Each source has an enable stage of two flops in its own clock, fed by the select and by the other source's enable, and an ICG that passes its clock while the enable is high. The two gated clocks are ORed, so a switch leaves the output low for at least one cycle of each clock, and no pulse is shorter than one of the source's own. A static test mux after the glitch-free stage passes ``cpri_clk_10`` whenever ``scan_mode`` is 1, so no scan flop can stop or switch a lane clock during shift.

Each enable stage has its own ``iwf_reset_sync`` of the lane reset in its source clock. While the lane reset is low both enables are cleared, so the lane clock stops one source edge after the reset falls; that edge, with the lane's own reset synchronizer already asserted, clears the lane's output registers. The outputs are also gated by the output of the lane domain's own reset synchronizer, which asserts asynchronously, so they are idle words from the moment the reset falls. The gate opens two lane edges after the lane clock has returned, and those edges have cleared the registers by their synchronous reset. This matters after power-up, when both enables can start cleared and the lane clock then gives no edge during the reset. When the reset rises, the enable stage of the selected clock leaves reset after two source edges and turns the clock on after two more, and the lane domain then leaves reset two lane edges later.

The pulse width is measured at the mux outputs and at every lane flop's clock pin in a simulation of the routed netlist with its extracted delays at SS and FF (``make switch-sim``). A switch must make no phase shorter than the clock path makes in steady running, and the requirements' plain rule asks that no phase be shorter than half a ``cpri_clk_10`` period, 1.3563 ns.

Status of the pulse rule: not met, and not signed off. It is the one listed miss of releases 1.0, 1.1 and 1.3, in the own row ``switch_sim_pulse`` of the sign-off list of open items, and ``make switch-sim``, and with it ``make signoff``, fails on it. On route-14, release 1.3's layout (run switch-8), the shortest phase in steady option-10 running is 1.3473 ns at SS, at the lane 1 mux output, and 1.3463 ns at FF, at the lane 1 flops, after the lane clock stage and the clock ECO's inverter thresholds below. route-11, release 1.1's layout, read the same figures (run switch-6). On route-9, release 1.0's (run switch-4), the shortest phase in steady option-10 running, before any switch, is 1.3233 ns at SS and 1.3473 ns at FF at the lane flops, and 1.3343 ns and 1.3493 ns at the mux outputs. No switch makes a phase shorter than that, and every switch restarts on its frame with the expected data. The shortfall is the duty-cycle distortion of the lane clock path: with a 50% source, a path whose rise and fall delays differ lengthens one phase and shortens the other by the difference. Run trace-1 read it stage by stage on route-9's extracted database without derates (``make trace-clock``, runs/clock_trace.rst): at SS, of the 32.3 ps at lane 1's latest flop (32.6 ps at the worst of its 105 flops), the AO22 test mux gives 9.6 ps, the five BUFx12 levels (two in the ``cpri_clk_10`` tree, three in the lane tree) 3 to 4 ps each, 18.2 ps together, the OR2 3.0 ps, the SLVT port buffer 1.4 ps and the ICG 1.3 ps, and the port's drive takes 1.2 ps back. The static reading agrees with switch-4 within 0.4 ps at SS, while at FF the simulation reads 9.0 ps against 6.8 ps. Every stage that adds to it is a non-inverting cell whose falling output is slower than its rising one, so the stages add up rather than cancel.

Lane clock path cells (from release 1.1). A flow stage after the scan restitch, ``lane_duty``, undoes most of that distortion without touching the RTL or the lane mux's structure. It makes each buffer on the lane clock paths, from the ``cpri_clk_10`` port through its tree and each lane tree, a pair of inverters, INVx13 then INVx6 in place of the buffer. An inverter pair whose two stages are sized apart is itself asymmetric in the opposite sense to the non-inverting cells ahead of it, so each pair takes back part of what the stages before it give. Of three attempts judged on copies of route-9's extracted database (run duty-1, runs/lane_duty.rst), inverter pairs took the largest spread at the lane flops from 32.6 to 3.6 ps at SS and from 6.8 to 3.9 ps at FF, with setup and hold unchanged; a search over sizes alone reached 5.6 and 4.9 ps; and an inverting output stage for the mux 7.3 and 1.4 ps. The stage can follow the pairs with a search that gives every cell of the paths, the mux's ICG, OR2 and AO22 among them, the size and threshold voltage of its own function that makes the summed spread over the lane flops least at SS, within 360 ps of lane insertion, 60 ps of skew and 60 ps of slew at the flops (``LANE_DUTY_SEARCH``). Run route-10 ran it: at SS the spread at the flops fell to 3.3 ps, but at FF it read 8.4 ps, and the switchover simulation read 10.0 ps at both corners, because it fits one corner's rise and fall tables alone, and a session that loads both corners mixes their latencies in the lane clocks, which are generated clocks. The search is therefore off from run route-11 on, and the stage keeps the pairs, the attempt that lowered the spread at both corners. A spread above zero still leaves one phase short of half the option-10 period, so the plain rule stays missed by the residue, and ``make switch-sim`` reads it on the routed netlist.

Lane clock inverter thresholds (release 1.3). The inverter pairs were sized for route-9's loads, and on route-13 the lane flops read 1.3483 ns at SS but 1.3453 ns at FF, below release 1.1's 1.3463 ns. Each pair's first inverter drives one inverter and rises about 5 ps slower than it falls at both corners, while the leaf inverter's rise and fall differ by 6 ps at SS but under 2 ps at FF, so at FF the pairs add to the mux's own distortion. Threshold twins share a footprint, so the routed wires stand. ``make lane-vt-trial`` times all 81 mixes of LVT, SLVT and RVT over the four inverters of a lane path below its mux (the lane tree's root pair, then each leaf pair) from the arc delays at SS and FF, with wires counted equal both ways as the switchover simulation counts them (run lane-vt-1). The cells ahead of the mux are left alone, because they also set the mux outputs' phase, which bounds SS at 1.3483 ns. A mix is chosen for the best FF phase among those that keep the lane flops at SS above the mux outputs. The shortest phase is traded between the corners: a mix that gains at FF loses about three times as much at SS, where the lane flops then read their high phase short. The static model differs from the simulation by about 1 ps, so the chosen mix was simulated before the layout took it. The clock ECO stage sets that mix, LVT and SLVT for the root pair and RVT and SLVT for the leaf pairs (``ECO_LANE_VT``), and the switchover simulation of route-13 with those swaps alone read 1.3473 ns at SS and 1.3463 ns at FF, release 1.1's figures.

Planned size
------------

At ``NUM_CONTEXTS`` = 8, the lowest count allowed, the block is planned at 83,000 placed standard cells within ±10% (74,700 to 91,300), beside the eight 256x128 SRAMs. Tap, filler and decap cells are not counted. The figure is the count of route-5 (82,702) rounded, and it replaces the first estimate of about 50,000 cells, which was made before synthesis and which route-5 exceeds by 65%. Neither figure was reached by adding cells or by removing function. You check a database against the range with ``make own-cells CHECK_DB=<database>``, which also holds the SLVT share to 32% and requires every standard cell to be placed.

The tolerance covers the spread of repair between runs of one netlist (route-3 and route-4 placed 90,543 and 90,533 cells with taps). A count outside it means that the netlist or a repair step has changed, as hold repair did between hold-3 and hold-4 (11,710 buffers fewer), and the cause must be found before the planned size is changed.

Synthesis
~~~~~~~~~

The netlist that route-4 and route-5 place has 74,255 standard cells, in the table below. Release 1.3's netlist (route-13) has 76,085 cells and 17,296 flops: the servo's port holds and the framers' frame numbers take its servo to 1,447 flops and its framers to 318 each. An inverter is counted on QN when its input is a flop's QN output. The logic column includes the 257 clock gates and the 4 tie cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Inverters on QN
     - Other inverters
     - Logic
     - Buffers
     - Cells
   * - ``u_buffer_manager``
     - 5,242
     - 2,091
     - 233
     - 11,597
     - 2,170
     - 21,333
   * - ``u_regs``
     - 2,562
     - 1,184
     - 148
     - 6,830
     - 1,524
     - 12,248
   * - ``u_egress0``, ``u_egress1``
     - 2,444
     - 1,048
     - 24
     - 3,804
     - 542
     - 7,862
   * - ``u_ingress0``, ``u_ingress1``
     - 2,220
     - 960
     - 21
     - 3,458
     - 491
     - 7,150
   * - ``u_scheduler``
     - 754
     - 571
     - 210
     - 4,554
     - 935
     - 7,024
   * - ``u_servo``
     - 954
     - 301
     - 239
     - 4,427
     - 386
     - 6,307
   * - ``u_framer0``, ``u_framer1``
     - 522
     - 182
     - 80
     - 2,689
     - 271
     - 3,744
   * - ``u_parser0``, ``u_parser1``
     - 796
     - 468
     - 46
     - 1,792
     - 332
     - 3,434
   * - ``u_frame_timer``
     - 392
     - 191
     - 51
     - 1,543
     - 199
     - 2,376
   * - ``u_classifier``
     - 340
     - 290
     - 37
     - 617
     - 121
     - 1,405
   * - register port, lane stages, lane muxes, option switch, reset synchronizers, top level
     - 380
     - 168
     - 17
     - 535
     - 272
     - 1,372
   * - Total
     - 16,606
     - 7,454
     - 1,106
     - 41,846
     - 7,243
     - 74,255

Two parts of the netlist account for most of the gap at synthesis. ASAP7's flops (DFFHQN before scan insertion, SDFH after it) have only an inverted output, so synthesis leaves an inverter wherever it cannot fold the inversion into the logic that follows, 7,454 in all. The sample buffers hold three 128-bit pool words for each context, 3,072 flops at eight contexts, and these flops with the multiplexers that load them and the cells that they drive inside the buffer manager count 9,716 cells, about 1,200 a context.

Placement to route
~~~~~~~~~~~~~~~~~~

Each stage of the flow then changes the count as follows. The stages up to global route are those of route-4, and detailed route and fill are those of route-5. The hold repair of route-4 repeats that of hold-4 exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Cells after
   * - synthesis
     - as above
     - 74,255
   * - scan replacement
     - 16,586 flops swapped for scan flops, none added (the 20 reset synchronizer flops stay)
     - 74,255
   * - timing-driven global placement
     - 7,173 synthesis buffers removed, 3,650 buffers from rebuffering, 1,206 slew buffers and 25 wire buffers inserted (-2,292)
     - 71,963
   * - scan stitching by location
     - 32 synthesis buffers removed
     - 71,931
   * - port buffers and repair after detailed placement
     - 480 port buffers, 70 wire buffers, 3 slew buffers and 2 setup buffers (+555)
     - 72,486
   * - clock trees
     - 2,410 tree buffers, 97 delay buffers and 1,023 dummy loads (+3,530)
     - 76,016
   * - scan restitch by clock leaf
     - every buffer and inverter left without a load removed: 992 of the dummy loads and 24 wire buffers that drove SI pins alone (-1,016)
     - 75,000
   * - setup repair after the clock trees
     - 9 buffers inserted, 7 removed (+2)
     - 75,002
   * - hold repair, FF, one mode a session (hold-4)
     - 7,616 buffers in ``scan_shift`` and 12 in ``func_opt10`` (+7,628)
     - 82,630
   * - repair at global route
     - 76 buffers inserted, 4 removed (+72)
     - 82,702
   * - detailed route and fill (route-5)
     - none placed (500,637 filler and decap cells, not counted)
     - 82,702

The 7,831 tap cells, placed at the floorplan, bring route-5 to 90,533 cells. Of the 82,702 cells, 16,606 are flops, 8,591 inverters, 41,846 logic cells and 15,659 buffers. The buffers are 7,628 for hold, 2,507 in the clock trees, 3,694 from setup repair and rebuffering, 1,312 for slew and long wires, 480 at the ports and 38 left from synthesis. Most hold buffers sit ahead of the SRAM inputs, whose view asks 50 ps of hold in every corner and mode, and the rest on scan links within one clock leaf (run record, Hold repair after the clock trees). The remaining 31 dummy loads of the clock trees are among the inverters.

Floorplan
---------

The outline was fixed at the RTL freeze and is taken as given by the floorplan: a die of 245.862 x 176.850 um (43,480.7 um2) and a core of 241.542 x 172.530 um at 1.400:1, with a 2.16 um margin. It was sized so that the frozen netlist's cells and macros fill 52% of the core, and it no longer follows the cell area, so a later netlist change cannot move it. The margin is a multiple of both the row height and the M4 pitch, so the macros sit on the core edge with their pins on track. After placement, with taps, scan flops and repair buffers, the core is about 55% full.

The eight macros (16.72 x 84.0 um, pins on one edge on M4) sit in one row along the south edge, flush with the core, as four facing pairs. The left macro of a pair is mirrored (MY) so that its pins face east, and the right one is not, so both pin edges meet in a channel of 12 um. The pair's bank logic is held in its channel by a region. Pairs run west to east as banks 0-1, 2-3, 4-5 and 6-7.

North of the macros, the west third holds the parsers, ingress FIFOs, classifier and write path. The middle holds the context state, scheduler, frame timer, servo and registers, next to their north pins. The east third holds the pool read register, sample buffers, framers, egress FIFOs, lane stages and lane muxes. Ethernet pins take the north half of the west edge, and CPRI pins the north half of the east edge, above the macro row. The register port, frequency word, frame sync, scan and their clocks sit on the north edge. Release 1.0 and 1.1 placed the pins within these regions by wirelength after a first placement. From release 1.3 every signal pin is placed where release 1.1's abstract has it, from a table written from release 1.1's global placement (``flow/pins_release11.txt``, ``make pin-table``), so that release 1.3 drops into a chip laid out for release 1.1; placed by wirelength, its changed netlist moved the Ethernet pins by more than 50 um along their edge (route-13's first start, runs/route13.rst).

Signals route on M1 to M7. One third of the M7 tracks stay free for the chip's buses, as routing obstructions in evenly spaced vertical stripes. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps only outside the kept stripes, and M8 and M9 straps with the supply pins on M9. M5 straps cross the macros to reach their M4 supply pins.

Power. The grid uses M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um on a 10.8 um pitch, M7 pairs of 0.544 um straps at most 5 um apart between the kept stripes, and M9 straps of 1.6 um on a 32.4 um pitch with the supply pins on M9, and M8 straps of 1.6 um on a 10.8 um pitch from 4.6 um. Each net has eight M9 straps and 16 M8 straps. A macro grid of M5 straps on a 2.16 um pitch crosses each macro down to its M4 supply pins. The block is fed at points on its M9 straps, 32.4 um apart along each strap from 16.2 um above the core's lower edge, which is five points on each of the eight straps, 40 points a net and 80 bumps for the block. One M8 pair in three runs on a row of feed points, so that each feed point of the sign-off feed lies within half a micron of an M8 strap of its net: the pair at 15.4 um spans y 16.76 to 18.36 (``VSS``) and 18.76 to 20.36 (``VDD``) against the first feed row at 18.351. The other pairs lie 10.8 um either side, so that a feed point anywhere along an M9 strap, wherever the chip's bumps fall, is within 5.4 um of an M8 crossing of its net (``PDN_M8_PITCH`` 10.8, ``PDN_M8_OFFSET`` 4.6; release 1.0 had one pair a feed row, on a 32.4 um pitch from 15.4 um).

The limit is judged as sign-off's IR check judges it: a 0.7 V supply, where 3% is 21 mV, and the power of the sign-off workload at the typical corner, 41.0 mW on route-8, of which 24.85 mW in the eight macros (run signoff-full-3). The macros' share comes from the clock-pin energy of their only Liberty view, a typical one, and is 3.1 mW each, against the 3 mW each that the specification assumes. On average a feed point then carries 1.46 mA. The load is not even, since the macros draw about 2.4 mA a feed point over their row and the logic about 0.9 mA elsewhere. At the slow corner's 0.63 V the same power would draw 11% more current against a 10% smaller limit. The sheet resistances are those of the extraction rules (M5 0.46, M6 0.38, M7 to M9 0.40 ohm per square). The block takes the whole 3% of this level, and a chip that places it shares its own limit out between its levels.

The budget was measured rather than estimated (runs ir-exp-1 and ir-exp-2, outside the flow, not sign-off results): OpenROAD's ``analyze_power_grid`` was run on route-8's routed database with its grid removed and built again, with the instance powers, layer resistances and feed points that signoff-full-3 had written for its ir check. Each grid was solved as built and then with one group of layers made lossless at a time. Each figure is the worst drop on ``VDD``. Sign-off's ir check on a run with the new grid is the result that counts.

.. list-table::
   :header-rows: 1

   * - Layers made lossless
     - route-8's grid (M8 4 um in)
     - M8 on the feed rows
   * - none
     - 3.29% (9.8 mV average)
     - 1.86% (2.4 mV average), ``VSS`` 1.81%
   * - M9 and V8
     - 1.78%
     - 1.83%
   * - M8 and V7
     - 3.05%
     - 1.66%
   * - M7 and V6
     - 2.88%
     - 1.72%
   * - M6 and V5
     - 3.22%
     - 1.79%
   * - M5 and V4
     - 2.90%
     - 1.71%
   * - M1 to M4 and their vias
     - 2.08%
     - 0.58%

On route-8's grid most of the drop was in M9. Its M8 straps sat 4 um in from the core edge, so each feed point was 11 um along its M9 strap from one M8 crossing and 21 um from the next. Its current split between the two runs (about 2.7 and 5.4 ohm, 1.8 ohm together), which at 1.5 to 2.4 mA is 3 to 4 mV, and the M9 and V8 row shows 1.5 points (10.6 mV) in all. M7 held the next largest share (0.41 points), then M5 and M8. The earlier estimate had put 9 mV on the M9 segment and summed the segments to about 14 mV, where route-8 measured 23 mV. With the M8 straps on the feed rows, M9 holds almost nothing, and the drop left is mostly in the M1 and M2 rails and the cells' and macros' own pins under the densest logic (1.28 of the 1.86 points), with about 0.1 to 0.2 points each in M5 to M8. The first grid had one M7 pair in each 20 um gap between kept stripes, and route-5 read 3.32% on ``VDD`` (ir-0); the M7 pairs at most 5 um apart, built for route-6 to route-8, gained 0.03 points on their own, since M9 held the drop then.

The feed rows are part of the block's interface. Run ir-exp-2 moved every feed point up the straps by 10.55 um (the rows of a copy mirrored about the x axis on the same bump grid), 14.85 um (a copy abutted above another, since the block's height is 14.85 um over a multiple of 32.4 um) and 16.2 um (halfway between rows). The block then read 3.65%, 3.35% and 3.24% on ``VDD``, over the limit, because the current again runs along M9 to the M8 straps. With one M8 pair a feed row, as in release 1.0, each copy therefore had to be placed unmirrored with its feed rows under the chip's bumps. The M8 pitch of the grid is derived from the same sweep: with M8 on 10.8 um, three pairs a feed row, the grid read 1.73% (``VSS`` 1.67%) with the rows in place, and 2.08%, 1.72% and 2.26% with them moved by 5.4, 10.55 and 14.85 um, the worst offset being the one farthest from every M8 pair. A third of the bump pitch is the widest pitch that kept every offset under 2.5%, and M8 carries no signal, so the denser straps cost no routing track. The grid of release 1.1 is this one. Runs route-10 and route-11 build it, and the sweep and sign-off's ir check on their final databases judge it.

SRAM read path. The macro's clock to output is 218 ps in its typical view, 240 ps with the 10% derate that a typical-only view takes. The pair read register sits in the channel, at most 84 um of wire from the farthest output pin (about 40 ps buffered), behind a 2:1 select (about 25 ps), with about 25 ps of setup and 27 ps of setup uncertainty. That is about 360 ps of the 904 ps period, and the macro's clock, which may arrive up to 40 ps before the register's, only adds to the margin. The 4:1 pair select into the pool read register in the east third crosses up to 200 um and has a cycle of its own (r3).

Clock trees
-----------

``core_clk`` enters at the north centre and drives one tree for flops, clock gates and the eight macro clock pins, with its root buffer near the centre of its sinks. The macros' clock pins join the register tree rather than a separate macro tree. The tree is built with the macro pins taken off, and each macro then gets a buffer of its own in its pair channel, fed from the net that feeds the nearest leaf buffer, so that it is clocked together with the pair's registers. The macros' 50 ps hold is left to hold repair on their inputs. Each clock port drives its tree through an SLVT BUFx16f, and once the tree is built every buffer and clock gate of the ``core_clk`` tree, the macro buffers and the gate copies among them, is swapped to its SLVT twin (``CTS_CORE_TREE_VT``, ``CTS_CORE_TREE_GATES``). The other trees are built in LVT, and the lane clock stage then makes every buffer on the lane clock paths, the ``cpri_clk_10`` port buffer among them, a pair of LVT inverters (Lane clock mux). The SLVT port buffer was taken after route-8, whose ``core_clk`` insertion read 350.8 ps at SS against 350 ps; the same swap on a copy of route-8's database read 346.6 ps (run cts-7), and it adds one SLVT cell a clock port.

Each ``core_clk`` clock gate is split at the tree stage into copies that each drive one leaf of its flops directly, up to 20 flops within 40 um, placed at their centre and sized ICGx2, ICGx3 or ICGx5 by their load. The 208 gates of route-5 give 734 copies. The copies form the gate tree, 12 to a BUFx12 leaf buffer, and no tree is built below them. The free flops form the register tree, 20 to a BUFx12 leaf, which the tree builder balances against the gate tree with a few delay buffers at its root. Left whole, each gate had a tree of two or three levels of its own, and the builder balanced every other branch to the deepest of them. That put five delay buffers (174 ps) on the latest path of route-5, which reached 440 ps. Repair must keep out of the clock nets until the tree is built, because a buffer that it leaves there splits the tree into pieces that the builder balances with delay buffers.

Insertion budget. The latest ``core_clk`` flop sits behind a gate copy, seven cells from the port. The table gives its late arrival at the slow corner with the 5% derate: the budget as estimated on the route-5 placement (run cts-4), and route-9's routed and extracted tree, read stage by stage at the latest sink, ``u_egress0.mem[7][35]_reg``, in run trace-1 (``make trace-clock`` on route-9's database and SPEF in ``func_opt10``, runs/clock_trace.rst). A lightly loaded BUFx12 level costs about 36 ps, and a level that drives 12 leaves about 50 ps. The wires cost little because the tree runs on M4 and M5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Budget, ps
     - route-9, ps
     - Difference, ps
   * - Port, its drive and the port buffer
     - BUFx16f (SLVT on route-9)
     - 37
     - 31.8
     - -5.2
   * - Trunk to the tree root
     -
     - 15
     - 12.8
     - -2.2
   * - Root buffer
     - BUFx12
     - 41
     - 38.3
     - -2.7
   * - Two branch levels, with their wires
     - BUFx12
     - 73
     - 74.4
     - +1.4
   * - Last branch level, 12 leaves (13 on route-9), with its input wire
     - BUFx12
     - 50
     - 54.0
     - +4.0
   * - Wire to the leaf
     -
     - 10
     - 10.1
     - +0.1
   * - Leaf buffer, 12 gate copies (13 on route-9)
     - BUFx12
     - 52
     - 54.8
     - +2.8
   * - Wire to the gate copy
     -
     - 7
     - 11.7
     - +4.7
   * - Gate copy, 19 flops (18 on route-9)
     - ICGx5
     - 53
     - 55.6
     - +2.6
   * - Leaf wire
     -
     - 3
     - 4.8
     - +1.8
   * - Total
     -
     - 341
     - 348.3
     - +7.3

In cts-4 the flops' arrivals span 290 to 340 ps at the slow corner and 173 to 212 ps at the fast corner, and the macro clock pins lie within that span at 320 to 342 ps. That leaves 8 ps of the 350 ps insertion limit and 28 ps of the 80 ps skew limit. On route-5, extraction read about 4 ps less insertion and 14 ps more skew than the placement estimate. The routed and extracted trees came out later than the budget: route-8 read 350.8 ps at the latest flop with the LVT port buffer, and route-9, with the SLVT port buffer, 348.3 ps and 69.4 ps of skew at SS (own-clocks), under 2 ps of insertion margin.

Where the excess goes (trace-1). The port, trunk and root together come in 10.1 ps under budget, the SLVT port buffer's gain among them, and the two branch levels 1.4 ps over. The rest of the excess is in the levels from the last branch buffer down, 16.0 ps over budget: the last branch buffer drives 13 leaves rather than 12 (+4.0 ps), the leaf buffer has 13 loads (+2.8 ps), the wire from the leaf buffer to the gate copy costs 11.7 ps against 7 (+4.7 ps), and the gate copy and the wires on either side of the leaf add 4.5 ps. Net, 7.3 ps over the budget.

The change that restores the margin. Every stage of the path but the gate copy is a BUFx12 in LVT. Run clock-vt-1 swapped the ``core_clk`` tree's buffers to their SLVT twins on a copy of route-9's database, with its wires and extracted parasitics (the same footprint, so the routing stands), and read the same trace: with all 359 tree buffers in SLVT the latest sink reads 309.7 ps and the skew 65.9 ps at SS; with only the 130 buffers above the leaves, 320.7 ps and 71.8 ps. At FF the latest arrival falls from 223.1 to 215.0 ps with the 130. Either restores well over 10 ps of margin, for 130 to 359 more SLVT cells (0.2 to 0.5% of the cells, against the 32% limit). Smaller leaf groups or shorter leaf wires from the tree builder would act on the excess itself, but would move every leaf, and have not been tried. The swap of all 359 buffers is in the flow from release 1.1 on: their SLVT twins share the LVT cells' footprint, so the swap follows the tree builder without moving a cell. Run route-10 built it in the flow: the latest sink came to 321.7 ps at SS, but the skew rose from 69.4 to 77.6 ps at SS and from 50.9 to 64.2 ps at FF, and the cause has not been traced (runs/route10.rst). The gate copies stayed LVT while the buffers that balance the gate tree against the free registers became SLVT, but clock-vt-1 with the buffers alone read 65.9 ps on route-9's copy, so the flow's own steps after the swap share in the rise. From run route-11 on the flow swaps the gate copies too, and the skew is judged in the flow: on route-9's copy, with every buffer and gate in SLVT (1,410 cells), clock-vt-1 read 299.4 ps and 56.8 ps of skew at SS. The gate copies are about 1,050 more SLVT cells, about 1.3% of the cells.

Release 1.2 candidate. The three changes below make up the candidate flow of release 1.2, kept at commit a92c586 and not in main's flow. Its full run, route-12, reached the detailed route with the clock slew and hold results that the changes aim at, but the ECO's routing stopped on DRT-1231 in all four of its attempts, so the stage failed and the candidate was not released (runs/route12.rst). Main builds release 1.1's flow, in which an ECO step after the detailed route mends clock slew and an ECO hold fix stage repairs hold again, at the cost of two more routings.

Clock slew at the registers. Sign-off bars clock slew at 60 ps at the typical corner, and route-10 left three register clock pins at 61 ps. Release 1.1 mended them in an ECO step after the detailed route, which changed clock cells on the routed database and cost a second ECO stage and a third routing (runs/route11.rst). In the candidate the tree meets the bar as built, and no clock cell changes after the detailed route. A stage after the lane clock stage (``clock_slew``) reads every register and clock gate clock pin at TT in ``func_opt10`` on the placement estimate and holds it under 39 ps (``CTS_CLOCK_SLEW_PS``). That is 60 ps less the largest amount by which a driver's routed and extracted pins have read above its estimate: 17.8 ps on release 1.1's tree (run est-1) and 20.5 ps on a 19-flop gate copy of the candidate's tree (run trial-12, runs/single_route.rst). Each driver over the target takes the first of its own size, its SLVT twin and its larger sizes that brings its pins 1 ps under the target. A leaf that no size brings under the target is split in two at the widest gap between its pins, which is a macro where a leaf spans one, and each half's driver goes on the pin nearest its half's centre. Drivers are placed there, not at the centre, because the centre of a leaf across a macro lies on the macro. A moved driver leaves the macro channel region that it was in and joins the one it lands in, since the legalizer otherwise pulls it back into its old region, which moved drivers 20 to 40 um in the first trials. Legalizing and the loads that splits add to the branches above raise some pins again, so the pins are read again after each round. Inverters, which form the lane paths' tuned pairs, are left as they are. On release 1.1's tree at 39 ps the stage changed 41 drivers, 12 of them new from splits and 7 of them gate copies, in five rounds, moved no cell more than 1.4 um, and read 38.8 ps worst (run slew-stage-1).

Hold before routing. Release 1.1 repaired hold on the placement estimate after the tree (15 ps of margin) and not again until the ECO, which on route-11 added 251 hold buffers after the detailed route. In the candidate the global route stage repairs hold again, one mode a session at FF on the global route's wires, with a margin by path class: the largest amount by which the global route read an endpoint better than the routed extraction in est-1, plus 3 ps by which the flow's extraction reads hold better than sign-off's. Flop endpoints (flop to flop, 9.1 ps, and scan shift, 8.0 ps) take 13 ps, endpoints behind an input port (12.1 ps) 16 ps, and macro inputs (16.0 ps) 19 ps (``HOLD_ROUTE_MARGIN_PS``). Each figure is the whole margin over the constraints' hold check. Repair works to the flop margin, and the other classes get theirs by a larger hold uncertainty on their capture clock pins: a macro clock pin takes the constraints' 8 ps plus 19 - 13 ps, 14 ps in all, and a flop behind an input port path under 16 ps takes 11 ps. The same stage repairs slew on the global route's wires with the 20% margin that the ECO keeps, since route-11's ECO found 88 nets over 80% of the limit and buffered them after the routing (``ROUTE_SLEW_MARGIN_PCT``).

ECO routing. On the extracted detailed route, the ECO repairs slew and setup at SS with every mode loaded, then hold at FF one mode a session, and removes only the wires of the nets whose pins it changes. If nothing changes, the detailed route stands. The router then connects those nets, but every iteration still sweeps the whole die, so the ECO's routing costs about as much as one iteration of the detailed route per iteration that it needs (16 and 15 min for the first two on route-11's database, run eco-trial-1). A pin that the router finds without an access point (DRT-1231) has its net cleared too and the routing starts again, at most four times, and the stage fails rather than route the block again. In trial-12 the router stopped so after 31 min at two flop pins of the ingress FIFO on nets that the ECO had not changed, 7 and 13 um from the nearest new cell, so each such stop costs a routing attempt, and its cause in the router has not been found. The stage then extracts the result and times every mode at SS and FF. In route-12 the ECO changed 49 cells and the router stopped so in each of its four attempts, at flop pins 41 to 51 um from the nearest changed cell, each attempt after 10 to 37 min. The router stops the same way on the clean detailed route read back with nothing changed (runs reroute-1 and reroute-2), so the stops do not come from the ECO's changes, and an ECO that changes any cell after the detailed route cannot count on routing. The candidate drops release 1.1's ECO hold fix stage.

Clock ECO (release 1.3). The tree builder can hang a register on a branch net beside the buffers of the next level, where it is clocked one leaf buffer early. On route-13 one flop, ``u_buffer_manager.u_pair1.rd_side_reg``, sat so on a level-4 ``core_clk`` net 18 ps ahead of every other sink, and the skew at SS read 88.7 ps against the 80 ps limit. A stage after the ECO hold fix, ``eco_clock``, finds every register clock pin (flop, latch or macro) on a clock net that also drives tree cells, and moves it to the nearest leaf net of flops below that net. A tree cell here is a buffer, inverter or clock gate whose output drives a load, so the trees' dummy loads do not count. The search goes down through buffers and pairs of inverters only, never through a clock gate, so the register keeps its clock edge and its gating, and a macro's own clock buffer is left to its macro. The stage stops if a register has no such leaf below its net, or if any register is left on such a net. The stage then routes every signal net again from the global route's guides, as release 1.1's ECO stages do (``ECO_ROUTE_CLEAR`` all), and fails if that routing leaves a violation. Routing only the two nets of each moved register read 486 violations after the first iteration on route-13's database, as the hold fix's neighbourhood routing did before it stopped on DRT-1231. With ``ECO_ROUTE_CLEAR`` neighbours the stage tries those two nets first, then the nets beside the cells on them, and then every net. The stage then extracts and times every mode at SS and FF, as the hold fix does, and sign-off and the own clock check judge the result. It adds no timing repair, because a moved register is clocked later by no more than the skew limit, and on route-13 the flop had 468 ps of setup slack from it and 88 ps of hold slack into it at SS before the move. Gate copies on branch nets are not moved: route-13 has three, on Ethernet trees whose skew is 25.8 ps at most. The same stage sets the lane clock inverters' threshold voltages (below, Lane clock mux), which keep their outlines and wires.

Port hold (release 1.3). The port delays count from the mean clock arrival at the port registers, which the constraints measure when they are read, so the parasitics must be read first, as sign-off and the hand-off views read them. The ECO stages' own timing check reads the constraints first, and on route-14 it read +5.2 ps of hold at SS where the views read -0.4 ps, from ``scan_in[11]`` through its port buffer into the first flop of its chain. A last stage before fill, ``port_hold``, reads each mode at SS and FF in sign-off's order and takes every endpoint under 3 ps of hold (``PORT_HOLD_MARGIN_PS``). It swaps the cells of its worst hold path that drive that path alone, from the endpoint back, to slower threshold twins, which keep the outline and the wires, while each swapped cell keeps positive setup slack. The stage fails if an endpoint stays under the margin.

The lane trees start at the muxes near the east edge and stay within 400 ps from the ``cpri_clk_10`` or ``cpri_clk_7`` port. The Ethernet and ``cfg_clk`` trees are small and local to their units.

Scan
----

The flow swaps flops for scan flops after the floorplan, and stitches chains by location after global placement. Once the clock trees are built, it stitches each domain again, leaf by leaf, so that a shift path crosses between clock leaves only once every leaf or so and needs few hold buffers. Each chain stays within one clock domain, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. Chains hold at most 1,000 flops. The 32 scan ports serve ``core_clk`` on chains 0 to 22, then two chains each for ``eth_rx_clk0`` and ``eth_rx_clk1`` (each domain holds its parser and its ingress FIFO storage, 1,481 flops), and one each for ``cfg_clk``, ``lane_clk0``, ``lane_clk1``, ``cpri_clk_10`` and ``cpri_clk_7``. At eight contexts the core chains hold 579 flops each. The reset synchronizers' flops and the four FIFO active flags, which need an asynchronous reset that no scan flop has, stay off the chains.

Functional ECO
--------------

Release 1.3 (the servo re-seed, and the repairs of the servo's input, the reset edges and frame sync) is a new layout from its sources, built by main's flow as release 1.1 was. The re-seed was first made as a functional ECO on release 1.1's final database: a netlist step that reuses every released net of equal function, a placement with every released cell fixed, and a routing with the released wiring held as special wiring. That ECO was routed with no released cell, port or pin changed, but its routed timing missed, and the later repairs change most units. Its scripts and patches stay in ``eco/``, outside the build, and run at commit c51fa64, where ``make reseed-signoff`` builds it (runs/eco13.rst, runs/eco14.rst). The re-seed RTL keeps the form it was given for the ECO: the counter has its own select register, and the proportional term is cleared in its own register.
