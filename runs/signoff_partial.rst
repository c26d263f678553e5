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

Not run: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions on the routed layout, and the record. ``signoff/pending`` lists each with its latest figure.
