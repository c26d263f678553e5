Testbench runs
==============

The testbench is run by ``signoff run signoff/meldorf_iwf.toml --only lock,design,bench`` (``make bench``), which builds it with Verilator and runs each of its twelve entries (``+test`` and, for ``resets_together``, a random power-up state) at the real clock periods. It was written from the interface specification, and its reference model (model/iwf_model_pkg.sv) is its scoreboard.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Result
   * - workload_opt10
     - both ports loaded, both lanes full at option 10, every lane word against the model over 60 basic frames; prints ``FIGURE iq_words_per_frame``
     - pass, 90.00 words per basic frame
   * - workload_opt7
     - the same at option 7
     - pass, 30.00 words per basic frame
   * - option_switch
     - switches 10 to 7 to 10 and a write during a switch, under traffic; frame alignment after each restart; a switch that waits while lane 1 is held in reset and ends after its release
     - pass, worst restart offset 0.15 basic frames
   * - resets_alone
     - each reset alone in mid-traffic, with an access in the first cycle after it; delay messages at edges 2 to 5 after a port reset
     - pass (failed at ac7293c, see below)
   * - resets_together
     - from a random power-up state (seed 15), all resets at minimum length together with the lane resets released 30 and 40 ns later, then 48 single resets swept over the cycles of a transfer
     - pass
   * - errors
     - DR5 (1,500-byte frame bad at its end), R2 (bad FCS with a SEQ_ID that points at a committed slot), unknown eAxC, wrong EtherType, header faults, truncation, overruns, underrun
     - pass
   * - regs
     - every register's reset value, fields, errors and counters
     - pass
   * - servo
     - delay samples with drift and outliers, trim sign, the PLL loop against its target and its hold while lane 0 is in reset; both ports' delay messages at offsets 0 to 6 eth cycles and back to back; Request with Follow_Up pairs give no sample
     - pass
   * - frame_sync
     - armed and unarmed syncs, BFN, a sync with a trim; lane latency over 10 syncs with the PLL loop off, at option 10 and at option 7; syncs 0 to 5 cycles after a natural frame start; a read-ahead cut by a sync
     - pass
   * - dr_timing
     - DR1 (core clock 300 ppm off the CPRI clocks) and R1 (the bench's PLL model started 300 ppm off frequency)
     - pass, lane FIFO fill 7 to 8
   * - dr_pool
     - DR2 (four and eight adjacent one-sample containers, two containers in one lane word), DR3 (same-bank reads against writes), DR6 and R6 (lost and swapped SEQ_IDs across the wrap)
     - pass
   * - servo_reseed
     - the servo's re-seed on a lasting step, spikes, steps at the window, a run across the 2^32 wrap, ``RESEED_SHIFT`` changes and 0, resets and counter writes during a run; a re-seed after one accepted sample, a sample right behind a re-seed on either port, ``RESEED_SHIFT`` lowered at the counts about the new run length
     - pass

Each passing run was seen to fail on a deliberately broken copy of the design or its inputs (corrupted IQ bytes, a wrong SYNC_BFN, a PLL that ignores its word, a wrong expected SEQ_ID). All eleven runs take 1.7 s of simulation together; the Verilator build takes about six minutes.

Not checked by the bench: the last words of a frame in progress at an option write, containers that run past the IQ block of a new option, a register read in the same cycle as a counter event, overlapping containers, ``RX_OVERFLOW`` above zero. A frame sync whose first basic frame is the air time of a context already reading ahead needs the last basic frame of a radio frame, 10 ms of simulated time, since the bench does not reach inside the design. It is therefore a case of run ``frame_sync`` that runs only with ``+air_sync`` (``make sim SIM_TEST=frame_sync SIM_ARGS=+air_sync``) and is not one of sign-off's runs. Run air-1 at 1a464d2 synced 150 and 20 core cycles into the frame ahead of an air time at X 0 of the sync's BFN and passed, with playout from the sync's X 0 and X 0 to 2 checked (20 ms simulated, 1,175 s at -O0). On a scratch copy whose scheduler starts a reading-ahead context only in a frame with an odd X, the same run failed with ``context phase 1 after the sync to its air time, expected 3`` and 14 errors. The cases of release 1.3's repairs, each seen to fail on the RTL before its repair, are in runs/repairs13.rst.

At commit ac7293c resets_alone failed: a frame resent in the first cycle after a receive port reset seemed to be counted in ``RX_FRAMES`` but was never committed. A trace showed that the resent frame was ignored whole, which the interface allows, and that the extra count came from the end record that the classifier makes up for the message cut by the port reset. The specification counts a frame in ``RX_FRAMES`` only when it ends while its port is out of reset, so the made-up end now counts in ``RX_BAD`` alone. With the start of the resent frame held back by one, two or three cycles in scratch copies of the bench, the frame was ignored or received whole, and every run passed. A truncated frame whose header was already dropped for its size was counted twice in ``RX_DROPPED``; that was fixed in the same change. All eleven runs pass after it.

