Sign-off runs before the routed database
========================================

The full ``signoff run`` needs the routed, filled database and its GDS, which were not ready, so the checks that need only the sources or the netlist were run in two groups. The globally routed database holds the final netlist apart from fill, since detailed routing changes no cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
   * - signoff-function
     - bbf4b69
     - lock, design, bench, coverage, mutants
     - all pass: 11 of 11 bench runs, ``iq_words_per_frame`` 90, 99.5% of lines and 99.1% of branches, 26 of 30 mutants and 17 of 20 in control logic
   * - netlist-gr
     - bbf4b69 (``files.odb`` pointed at the globally routed database)
     - gatesim, size, equiv, rtl, structure, crossings
     - size, structure and equiv pass; crossings, gatesim and rtl fail
   * - crossings-gr
     - 2d4fe31, same database
     - crossings
     - passes in all three modes (24 of 24 items)

Crossings. After the tree a clock gate goes by the name of its output net (``clknet_*``), so the scan-shift entries that named the gates by instance matched nothing, and 72 crossings into their enables were left unlisted. The entries now name the gates by their nets.

Gate-level bench. All eleven runs fail from the second random start, on both the synthesized and the routed netlist, with the same message:

::

    [7000] BENCH FAIL regs: lane 0 sends 7d5cc42ab69ab66b ctrl 10 bf_start 0 in its reset

The lane's output registers keep their power-up value for the whole reset. Their reset is synchronous, because no ASAP7 scan flop has an asynchronous reset. The interface specification relies on the lane clock giving one more edge after the reset starts, which sets the outputs to idle words, and that holds for a lane that was running. From power-up, the mux's enable registers (``on_opt10``, ``on_opt7``) may start at 0, and then the gated lane clock never gives that edge, since the reset clears the enables on the free CPRI clocks before they can turn on. The RTL bench passes only because every register starts at zero there. This is a design fault, and it calls for an RTL change: either the lane outputs are gated by the asynchronously asserted lane reset, or the mux keeps a clock running into the lane stage during reset. It has not been made, so the RTL is not frozen.

RTL against netlist. The ``rtl`` check found 5,672 of 15,891 registers whose next state differs, and 2,403 RTL registers without a partner, most of them in the buffer manager's two-dimensional sample buffers (``head_word[7][126]`` in the RTL has no partner, while ``head_word[0][128]_reg`` in the netlist has none either). The names suggest that synthesis flattened those arrays under other indices, so that the check pairs the wrong bits and every register fed by them differs too; this was read from the names and not proved, and the list also holds the parsers' state registers, which were not examined. The ``equiv`` check, which compares the synthesized netlist with the routed one, passes. Keeping the register names through synthesis (splitting the arrays before flop mapping) is the next step; it has not been run.

Run netlist-gr3
---------------

``signoff run --only gatesim,crossings,equiv,structure,size,rtl`` with ``odb`` set to the globally routed database of run route-3 (cb754b9), on four jobs. That database has the lane output gate of commit 44323ba and the chains restitched by leaf.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - size, structure
     - pass (2 of 2, 6 of 6 items)
     - 27 s, 29 s
   * - equiv
     - pass (6 of 6 items)
     - 46 s
   * - crossings
     - pass in all three modes (24 of 24 items)
     - 101 s
   * - gatesim
     - fail, 20 of 22 items
     - 1,876 s
   * - rtl
     - fail, 5 of 6 items
     - 1,914 s

The lane reset failure is gone: every run that had failed from the second random start now passes on both netlists. ``frame_sync`` fails on both netlists from all ones and from the third random start, with the same messages:

::

    [3027000] frame_sync: armed sync 0
    [3463000] BENCH FAIL frame_sync: lane 0 restarts at frame 55488000, 55487987.39 frames from the timer
    [7311000] BENCH FAIL frame_sync: lane 0 frame 66 core cycles after the sync is 5a5000a, expected 5a50000
    [10846000] BENCH FAIL frame_sync: sync to lane frame start varies from -1 to 79 core cycles

Frame 55,488,000 is BFN 0x5A5, hyperframe 0, basic frame 0, which is the frame that the sync loads. In these two starts the lanes stop at the first armed sync and restart at the synced frame, which the testbench does not allow, and the lane frame start that follows a pulse then lies 74, -1 and 79 core cycles after it for the three armed syncs, where the testbench allows a spread of 4. In the passing starts the lanes run through the sync. The RTL bench of run signoff-function fails the same way when it is started from all ones (``+verilator+rand+reset+1``, with ``+verilator+noassert``), with the same messages at the same times, so the netlists are not at fault. Without ``+verilator+noassert`` that run stops at time 0 on the frame timer's assertion that the lane word accumulator is below its modulus, because the assertions are disabled by the reset synchronizer's output, which holds its power-up value of 1 until the reset port has acted. A probe build of that bench printed the option switch and lane state around the first armed sync. The switch went busy at the ``CONTROL`` write that arms the sync, and the lanes stopped, flushed and restarted at the synced frame:

::

    [3088000] DBG running 11 underrun 00 run 1 flush 0 busy 1 active0 1
    [3321000] DBG running 00 underrun 11 run 0 flush 1 busy 1 active0 0
    [3398000] DBG sync_start bfn 5a5
    [3459000] DBG running 11 underrun 00 run 1 flush 0 busy 0 active0 1

The testbench wrote ``CONTROL`` from its own copy of the register (``control_bits``), which had no initial value, so the all-ones start asked for option 7 together with the arm. This is a testbench fault, and the copy now starts at the register's reset value of 0 (commit 00a24d7). ``make bench`` at 00a24d7 passes 19 of 19 items, as before.

Run gatesim-gr4. ``signoff run --only gatesim`` at 00a24d7 on the synthesized netlist and the globally routed database of route-4 passed all 22 items (eleven runs on each netlist, each from three random starts and from all ones) in 1,661 s. With this run the RTL freeze was declared at 44323ba.

The ``rtl`` check again pairs the buffer manager's two-dimensional arrays wrongly (5,742 of 15,882 registers differ, 2,405 RTL registers without a partner), as in netlist-gr. ``equiv`` between the synthesized and the routed netlist passes.

Not run: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions on the routed layout, and the record. ``signoff/pending`` lists each with its latest figure.
