Mutation runs
=============

``signoff run signoff/meldorf_iwf.toml --only mutants`` (``make mutants``) draws 30 mutants over all modules and 20 more in control logic, builds the bench once with all of them, and reruns the eleven bench runs with each switched on. The bars are 85% of the first draw and 70% of the second.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Time (6 threads)
   * - mut2
     - 31c8612
     - 25 of 30 (83.3%), fail
     - pass
     - 723 s
   * - mut3
     - d838c98
     - 25 of 30 (83.3%), fail
     - pass
     - 717 s
   * - ci-mutants
     - fd4d3c6
     - 26 of 30 (86.7%), pass
     - pass (16 of 20)
     - 692 s (8 threads, in a clean CI clone)

The survivors of the all-modules draw in mut3:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - scheduler hyperframe wrap (``x_wrap`` stuck at 0)
     - the next-frame number only differs at hyperframe 149 to 0, 10 ms into a radio frame, which no run reaches; frame sync starts at hyperframe 0
   * - classifier priority (``!(|cmp_hit[c-1:0])`` stuck at 1)
     - the shared eAxC case used contexts 4 and 7 only; it now enables every context on one PC_ID, and ci-mutants catches it (commit fd4d3c6)
   * - lane mux reset synchronizer (``rst_q`` never reset)
     - the second flop of the mux's reset synchronizer is cleared by its asynchronous reset, which the bench asserts at start; a lost reset shows only from a random power-up state
   * - test path inverter (``scan_mode`` stuck at 0)
     - every run holds ``scan_mode`` at 0; the scan shift simulation of the final netlist will cover it
   * - classifier IQ type compare (type bit 2 stuck at 0)
     - the parser passes only types 0 and 5, and 5 with bit 2 cleared is still not an IQ type, so no input reaches the difference

Survivors of the control draw in mut3 (the bar was met): the classifier's message-open test on the delay-measurement path, the option switch's reset of its mux select, the scheduler's d = 0 window test, and one context counter's clear.

Release 1.3 sources (mutants-13)
--------------------------------

``make mutants`` (``-j 4``) on release 1.3's sources at 95fbc81 passed: 26 of 30 mutants over all modules (86.7%, bar 85%) and 16 of 20 in control logic (80%, bar 70%), in 1,731 s beside the flow of route-13. The four survivors of the all-modules draw are the four of mut3 above that no input reaches or that need a hyperframe wrap, a random power-up state of the lane mux's synchronizer or ``scan_mode``. Three survivors of the control draw are mut3's (the classifier's message-open test on the delay path, the option switch's reset of its mux select, the scheduler's d = 0 window test). The fourth is new, in the frame timer's sync logic: bit 1 of the option-7 word counter inverted where a step is not dropped (``iwf_frame_timer.sv``, ``if (word_step && !skip_step)``). No bench run synced at option 7. The bench's option-7 case of the lane latency across syncs (commit b279b4d) kills it: mutants-14 on that bench caught 26 of 30 over all modules and 17 of 20 in control logic (85%), in 1,867 s, with mut3's three control survivors left. mutants-15 on the bench of 270ba5d (the servo re-seed cases of design review rows E3, E4 and E9) caught the same 26 of 30 and 17 of 20, in 3,528 s at ``-j 2`` beside the ECO's routing, with the same survivors.
