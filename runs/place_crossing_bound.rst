Placement with a zero crossing bound
====================================

Run place-1 (commit 754232e with the flow scripts of that hour) met core_clk by 11 ps after placement, but reported a crossing path 384 ps short:

::

    Startpoint: u_egress1.mem[9][72]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lane_tx1.tx_data[51]_reg (rising edge-triggered flip-flop clocked by lane_clk1)
                          0.00    0.00   max_delay
                                -383.84   slack (VIOLATED)

The bound was 0 ps. The crossing file took each bound from ``get_property [get_clocks X] period``, which reads 0 for the generated lane clocks at that point of the SDC, so every path between the core and the lanes had to arrive in no time.

The fix takes the periods from the values that the clock file sets, by clock name, and gives the FIFO storage words a bound of one destination period, because a word is written at least one source cycle before its Gray pointer moves and the pointer needs two destination edges to cross. Pointers and handshake levels keep a bound of 80% of the faster period, which leaves room for the clock skew that the bound ignores.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst crossing slack (ps)
     - core_clk setup slack (ps)
   * - place-1
     - -383.8
     - +11.4
   * - place-2
     - +339
     - +20.5
