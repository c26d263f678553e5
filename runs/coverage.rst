Code coverage
=============

Coverage is measured by ``signoff run signoff/meldorf_iwf.toml --only coverage --out build/cov/run -j 4``. It builds the testbench with Verilator line coverage, runs the eleven ``+test`` entries of design.json and counts the RTL's lines and branch arms, with every instance of a module counted as one. The bar is 90% of each. Exclusions, each with its reason, are kept in signoff/coverage.toml, and the check fails an exclusion that matches nothing. Both runs were made on the working tree on acb9d95, cov-1 into build/cov/run0 and cov-2 into build/cov/run. ``coverage/uncovered.txt`` in the output folder lists what was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Exclusions
     - Lines
     - Branches
   * - cov-1
     - as committed
     - none
     - 1,379 of 1,404 (98.2%)
     - 536 of 556 (96.4%)
   * - cov-2
     - four cases added to three runs
     - four, 7 points
     - 1,388 of 1,395 (99.5%)
     - 544 of 549 (99.1%)

Both runs also report two points in constant functions, which the check does not count. The check still ends as a failure in both runs, only because signoff/pending holds the row ``meldorf_iwf:coverage``, under which nothing fails any more. The row must be removed before the check can pass.

Cases added
-----------

No run was added, so the bench keeps its eleven entries. Each case below is checked against the specification and the reference model.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it reaches
   * - errors
     - a frame of one word, with ``sop`` and ``eop`` together, counted in ``RX_FRAMES`` and ``RX_DROPPED``
     - the parser's single-word frame
   * - errors
     - port 0 repeats a committed message of context 5 five times while port 1 sends the next ones, each pair started 1.24 ns apart, and the counters must read ``CNT_MESSAGES`` 6, ``CNT_SEQ_ERRORS`` 4 and ``CNT_OVERRUNS`` 5
     - the end records of two ports in consecutive core cycles, where the expected SEQ_ID set by the first end is forwarded to the second
   * - servo
     - writes to ``SERVO_SAMPLES`` and ``SERVO_OUTLIERS``, which must read 0 and then count on
     - the clear of the servo counters
   * - servo
     - lane 0 is held in reset for five basic frames with the PLL loop on, ``pll_freq_word`` must not move, and ``FILL_TARGET`` must be taken again after the restart
     - the loop's hold while lane 0 is stopped
   * - servo
     - delays of +1.5 s and -1.9 s are sent with both shifts at 0 and the window open, and ``TRIM`` must read -8,388,607 and then +8,388,607, as the model gives
     - the integral's saturation in both directions and both trim limits
   * - frame_sync
     - a second sync is swept from one cycle before to four cycles after the start of the read-ahead frame of four contexts that hold no message, every lane sample must be zero, and each context must reach phase 3 and count an underrun
     - the prefetch priority of a playing context with no word or one word buffered

Each new check was seen to fail once, on a broken copy of the RTL or of the bench built in build/cov/bad:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Failure
   * - parser writes no record for a single-word frame
     - ``port 0 RX_DROPPED is 1, model 2``
   * - placement does not forward the expected SEQ_ID
     - ``context 5 CNT_SEQ_ERRORS is 0, model 4``
   * - a counter write keeps the count
     - ``SERVO_SAMPLES after a write is 23, model 0``
   * - PLL loop runs on while lane 0 is stopped
     - ``pll_freq_word moved in 1209 cycles while lane 0 was stopped``
   * - trim not limited
     - ``TRIM after two +1.5 s delays is -6827774, model -8388607``
   * - bench gives the contexts air time X 200 instead of X 2
     - ``context 0 phase 1 after syncs 287 cycles apart`` and ``context 0 played without a message and counted no underrun``

The CNT_SEQ_ERRORS of 0 in the second row shows that the two ends met in consecutive cycles in all four pairs where the forward decides the outcome.

Exclusions
----------

.. list-table::
   :header-rows: 1

   * - Module, line
     - Points
     - Reason
   * - ``iwf_classifier``, ``end else if (sel_dm) begin``
     - 2 (1 reached)
     - the parser writes header records only for message types 0 and 5, so a header that is not IQ is always a delay measurement and the arm for a third type is never taken
   * - ``iwf_option_switch``, ``default: begin``
     - 1
     - the state register is only loaded with the six named states
   * - ``iwf_reset_sync``, ``scan_mode ? rst_in_n : rst_q``
     - 2 (1 reached)
     - the reset pin passes straight through only in scan test, and the bench holds ``scan_mode`` at 0
   * - ``iwf_sync``, ``scan_mode ? d : last``
     - 2 (1 reached)
     - the synchronizer flops are bypassed only in scan test

An exclusion matches every point on its line, so the arm that the runs do reach on the same line is left out with the one that they cannot reach.

Not reached
-----------

.. list-table::
   :header-rows: 1

   * - Place
     - Why
   * - ``iwf_eth_parser`` lines 278 to 280 (frame cut on a full ingress FIFO), 304 and 305 (frame skipped at its start), 385 and 386 (lost frame count)
     - the ingress FIFO fills only if the core drains it more slowly than a port writes it, which does not happen at the specified clock rates with the two idle cycles that the MAC leaves between frames, so ``RX_OVERFLOW`` stays 0 in every run
   * - ``iwf_frame_timer`` line 207 and ``iwf_scheduler`` line 83 (hyperframe 149 back to 0)
     - the hyperframe wraps 10 ms after a reset or a frame sync, which at about 140 us of simulated time per second would take some 70 s, more than the 40 s allowed for all runs together

Bench and mutants
-----------------

``signoff run signoff/meldorf_iwf.toml --only lock,design,bench --out build/cov/bench`` passes with the extended bench. All eleven runs pass, and ``FIGURE iq_words_per_frame`` of workload_opt10 is still 90.00. The runs take 4.6 s of simulation together, for 650 us of simulated time against 590 us before. The errors run grew from 58 to 62 us, servo from 45 to 50 us and frame_sync from 16 to 36 us.

``signoff run signoff/meldorf_iwf.toml --only mutants --out build/cov/mutants -j 4`` passes with the extended bench. It catches 26 of 30 mutants over all modules (86.7%, bar 85%) and 17 of 20 in control logic (85%, bar 70%), against 26 and 16 before, in 1,226 s. The survivors of the first draw are the scheduler's hyperframe wrap, the second flop of a lane mux reset synchronizer, the scan test inverter and the classifier's IQ type compare, four of the five survivors that Mutation runs lists for mut3.

The coverage and bench runs of cov-2 were started side by side with ``-j 2`` each, to keep to four threads. Coverage took 863 s.

Release 1.3 sources (coverage-13)
---------------------------------

``make coverage`` on release 1.3's sources at 95fbc81 passed with 99.4% of lines and 99.0% of branches (bars 90%), in 1,540 s on one core beside the flow of route-13. The points left out are the option switch sequencer's two unused state codes and the ``scan_mode`` arms of the reset synchronizers and ``iwf_sync``, as before. bench-13 passed 20 of 20 items on the same sources, with 4.8 s of simulation for the twelve runs together.

On the bench of commit b279b4d (a switch with a lane held in reset, the option-7 latency case) coverage-14 read the same 99.4% of lines and 99.0% of branches, and bench-14 passed 20 of 20 items with 4.9 s of simulation. On the bench of 270ba5d, with the servo re-seed cases added, coverage-15 read 99.4% of lines (1,467 of 1,476) and 99.0% of branches (584 of 590), and bench-15 passed 20 of 20 items with 10.1 s of simulation, against the configuration's 40 s, beside the ECO's routing.
