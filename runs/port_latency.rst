Port to core latency (lat-1)
============================

The interface specification's Commit paragraph gives the longest time from a message's words at its port to their effect in the core. Run lat-1 derived that bound from the RTL at commit a48e023 and checked it against a cycle model and a bench measurement. Core cycles are 0.904 ns and eth cycles 2.56 ns. Both figures count from the ``eth_rx_clk`` edge that samples the word, include one core cycle of synchronizer uncertainty, and hold while both ports receive at line rate with frames of at least 60 bytes.

Each parser gives at most one record per eth cycle, and the classifier takes one per core cycle. An IQ message of ``MSG_LEN`` L costs 2L + 8 core cycles, so the heaviest load is L = 3 without a VLAN tag (nine words, 11 eth cycles a frame), 28 of 31.1 core cycles with both ports full. Besides the classifier's own stages, ``rec_ready`` falls for three cycles after each header (``place_busy``), for two to three after each commit end (up to five when the last write waits for its bank), and for at most two for each pool write that waits behind a blocked holding register.

.. list-table:: Placement, from the word that holds SEQ_ID
   :header-rows: 1

   * - Stage
     - Adds
   * - parser output register
     - 1 eth cycle
   * - ingress FIFO push
     - 1 eth cycle
   * - Gray pointer synchronizer and ``wr_bin_seen``
     - at most 4 core cycles
   * - the other port's header or commit end first
     - at most 4 core cycles
   * - classifier take, compare, select and record stages
     - 4 core cycles
   * - pool write placement stages, decision registered
     - 4 core cycles
   * - total
     - 2 eth cycles + 16 core cycles

.. list-table:: End, from the word with ``eop``
   :header-rows: 1

   * - Stage
     - Adds
   * - ``frame_done`` and the pending end record, output register, FIFO push
     - 3 eth cycles
   * - synchronizer
     - at most 4 core cycles
   * - the other port's commit stop, then its header through the alternation
     - at most 7 core cycles
   * - classifier stages
     - 4 core cycles
   * - commit request, ``commit_wait`` and its release
     - 4 core cycles
   * - scheduler stages to the commit or the overrun count
     - 3 core cycles
   * - total
     - 3 eth cycles + 22 core cycles

A drop at placement is counted two cycles after the end record is taken, sooner than a commit.

A cycle model of the core path, driven by random search, reached 21.66 core cycles for the placement, the bound itself when the synchronizer takes its second edge, and 29.41 for the end against the bound's 30.49. With pool writes blocked at the full steady read rate (0.3125 reads a cycle) the end read 29.30.

A copy of the testbench, not committed, sent back-to-back frames with two-cycle gaps on both ports, IQ messages of L 1 to 4 with and without a VLAN tag mixed with delay messages, while eight contexts played, and offset port 1's clock by -313 to +777 ppm to sweep the phases. The simulation has no metastability, so the placement can reach at most 2 eth cycles + 15 core cycles there.

.. list-table::
   :header-rows: 1

   * - Runs
     - Simulated
     - Placement max
     - Commit max
     - Drop max
     - Pool write waits
   * - lat-1 a to d
     - 26 us each
     - 20.59
     - 26.55
     - 21.47
     - 15 to 29
   * - lat-1 e to h
     - 106 us each
     - 20.65
     - 28.31
     - 23.12
     - 67 to 156

Every figure is in core cycles, under the bound. The deepest ingress FIFO fill seen was 6 words.

Not covered. Pool writes that wait for their bank add two core cycles each, and the specification states that term rather than a fixed figure. When many contexts start reading ahead at once their reads come in a burst, and the cycle model with a burst of 24 reads (three for each of eight contexts) aimed at the waiting write's bank read 31.8 cycles for the placement and 41.3 for the end. Frames shorter than 60 bytes (38-byte IQ messages of L = 1 on both ports) ask for more work than the core has time for, and the ingress FIFOs then fill. The bound was derived before the servo's input and the reset changes of release 1.3, which change neither the IQ path's stages nor the classifier's, and it was not measured again after them.
