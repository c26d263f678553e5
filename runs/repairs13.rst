Release 1.3 repairs at the ports (bench-13)
===========================================

Release 1.3's sources are release 1.1 with the servo re-seed (runs/servo_reseed.rst) and seven repairs of faults seen at the ports. Each repair has a bench case that was run on the RTL before the repair, where it failed, and after it, where it passed. The cases were run one at a time with ``make sim`` (the bench built at -O0). The sign-off function runs on the merged sources are bench-13, mutants-13 and coverage-13 (runs/bench.rst).

Delay samples of both ports
---------------------------

The classifier alternates the two ports record by record, and the servo parsed every delay record with one set of registers, so two ports' messages arriving together mixed. One good Request on each port, the second frame 0 to 6 ``eth_rx_clk`` cycles after the first, gave 0 or 1 samples a pair; 30 back to back on each port gave 30 of 60. Delay records now carry their port, each port's message is parsed in its own registers, and a good end moves the sample to its port's hold, from which the sender-time tree takes it only when its four stages are empty, port 0 first. An exhaustive search over the interleavings of two ports' five-record messages found no case in which a hold is still full when its port ends the next message, and an assertion checks it in every run. The servo grew from 1,029 to 1,447 flops (synthesis of route-13).

The case in run ``servo`` sends one message on each port at offsets 0 to 6 eth cycles and then 10 back to back on each, with port 1's sender times 7 x 2^32 ns after port 0's so that a mixed message is far off, and checks ``SERVO_SAMPLES``, ``SERVO_DELAY`` and ``TRIM`` (with ``KP_SHIFT`` 31 and ``KI_SHIFT`` 0 the trim is minus the sum of the errors).

::

   before  BENCH FAIL servo: SERVO_SAMPLES after 10 messages on each port at offset 0 is 21, model 41
           BENCH FAIL servo: TRIM 8388607 at offset 0, model -15300
   after   servo: 41 samples, TRIM -15323, model -15300

A stamp swapped between the ports at offsets 0 and 1 (less than 3.8 ns apart) lies within the case's 4 ns tolerance, so the case does not see it; mixed data words are caught.

Request with Follow_Up
----------------------

Samples were taken from action types 0 and 1, and a Request with Follow_Up carries no sender time. Only action type 0 gives a sample now. The case in run ``servo`` sends three Request with Follow_Up and Follow_Up pairs, which must leave ``SERVO_SAMPLES``, ``SERVO_OUTLIERS`` and ``SERVO_DELAY`` as they were, and then a Request, which must count.

::

   before  BENCH FAIL servo: SERVO_OUTLIERS 4 after three two-step measurements, was 1
   after   servo: Requests with Follow_Up and their Follow_Ups give no delay sample

Stamp after a port reset
------------------------

The parser's Gray time synchronizer was reset with its port, so a frame taken in the third or fourth edge after the release was stamped 0. It no longer resets, and the two edges that release the port fill it. The case in run ``resets_alone`` locks the servo at 500 ns, resets a port for 100 to 150 ns and sends a delay message at edges 2 to 5 (port 0) and 3 to 4 (port 1) after the release. A received message must be an accepted sample within 6 ns of the delay, and from edge 4 on it must be received.

::

   before  BENCH FAIL resets_alone: eth0 delay message at edge 3 after the reset: RX_FRAMES +1, SERVO_SAMPLES +0, SERVO_OUTLIERS +1
   after   eth0 delay message at edge 3: 1 frame, 1 sample, 0 outlier, SERVO_DELAY 489

The frame at edge 2 was ignored, and those at edges 3 to 5 were accepted at 488 to 490 ns.

Lane latency at frame sync
--------------------------

A sync restarted the frame timer's lane-word accumulator with no remainder, so each sync moved the framers' word grid ahead by up to one lane word, and the egress FIFOs kept the extra words. A sync now keeps the accumulator's phase, and word 0 of the new frame takes the place of the next word of the running grid. The egress FIFOs assert that no word is written while they are full. The case in run ``frame_sync`` makes 10 syncs at random phases during playout with the PLL loop off and checks that the latency from the frame timer's basic frame start to ``cpriL_tx_bf_start`` stays within one lane word of the first sync's, and that every committed sample is sent in order.

::

   before  BENCH FAIL frame_sync: lane 0 latency moved from 42 to 42..47 core cycles over the syncs
           BENCH FAIL frame_sync: lane 0 LANE_FILL moved from 13 to 12..15
   after   lane 0: latency 26 to 28 core cycles against 27 at the first sync, LANE_FILL 7 to 8, 120 samples in order

With only the new assertion added to the old RTL, a later case overflowed an egress FIFO (``write into a full FIFO, the word is lost`` in ``u_egress1``). The unit test of the frame timer now keeps the grid across syncs and adds 96 syncs at every grid phase at both options, double syncs among them; the old timer fails it (``FAIL cycle 641259: step10 1 expected 0``). The bench case runs at option 10 only. One run of it at option 7, not kept, read 66 to 73 core cycles against 73 at the start, within that option's lane word, where the old RTL read 68 to 110.

Frame number of a cut frame
---------------------------

The framer took ``{bf_x, hfn, bfn}`` one cycle after the word-0 step into one register, which a sync just after a natural basic frame start had already renumbered, and the next word 0 overwrote before the pack stage. Each word now carries the number of its own timer step to the pack register. The case in run ``frame_sync`` puts the sync's basic frame 0 to 5 core cycles after a natural one.

::

   before  BENCH FAIL frame_sync: lane 0, syncs 290 cycles apart: X 0 (96 words) X 0 (1 words) X 0 (96 words) X 1 (39 words)
   after   syncs 290 cycles apart, lane 0 sends X 0 (96 words) X 1 (1 words) X 0 (96 words) X 1 (39 words)

The fault showed only when the sync's frame started one cycle after the natural start.

Read-ahead cut by a frame sync
------------------------------

A context reading ahead of its air time started playing at the next basic frame start, even when a sync had made that frame X 0. It now plays only from the frame that is its air time, stays ahead when the next frame is, and otherwise waits again, keeping what it has read. An assertion checks that every start of playout is at the air time. The case in run ``frame_sync`` cuts a read-ahead with a sync to the same BFN 150 cycles into X 7 (air time X 8) and 260 cycles into X 0 (air time X 1), and with a sync to a later BFN, whose air time has passed.

::

   before  BENCH FAIL frame_sync: context phase 3 after the sync, expected 1
           BENCH FAIL frame_sync: X 0 after the sync: 8 samples differ, first sample 20 is 77fdac71, expected 00000000 (no playout)
   after   frame_sync: X 0 to 9 after the sync checked, playout from X 8

A sync whose first basic frame is itself the air time of a context reading ahead needs 10 ms of simulated time and runs only with ``+air_sync`` (run air-1 in bench.rst, passed). The wrap of a passed air time (40.96 s) and a slot read as zero before the sync were not simulated.

Egress FIFO flags from a random power-up state
----------------------------------------------

The read side of each egress FIFO was reset only on its lane clock, which stops while the lane is in reset and from power-up may give no edge, so the core side ran on the read side's power-up values. The active flag of each egress read side and each ingress write side (whose receive clock can also stop in reset) is now also cleared at once by its raw reset port, and the far side ignores that side until the flag rises. These four flags stay off the scan chains. Run ``resets_together`` now starts from a random power-up state (``+verilator+rand+reset+2 +verilator+seed+15``), releases ``rst_cfg_n``, both port resets and ``rst_core_n`` together, ``rst_lane0_n`` 30 ns later and ``rst_lane1_n`` 10 ns after that, and runs its traffic. The bench's resets now fall at 0.05 ns, since Verilator sees no edge in a change at time 0.

::

   before  %Error: iwf_async_fifo.sv:194: Assertion failed in meldorf_iwf_tb.dut.u_egress0: write side occupancy above depth
   after   BENCH PASS

Of seeds 1 to 44 on the old RTL about two thirds failed, seeds 14, 15, 18, 20, 36, 40 and 44 in an egress FIFO right after the release; seeds 1 to 20 passed on the repaired RTL. The committed run uses seed 15 only.
