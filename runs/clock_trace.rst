Clock path traces
=================

Runs trace-1 and clock-vt-1 read clock paths stage by stage on route-9's routed database (``final.odb``) with its extracted parasitics (``final.spef``), using ``make trace-clock`` (``flow/trace_clock.tcl``), one corner and mode a session, in ``func_opt10``. For each pin of the path the script gives the clock's latency from the source's rising edge and from its falling edge; their difference, the spread, is the pin's duty-cycle distortion, by which one phase of a 50% source clock is shortened there. It lists every sink of the lane clocks and the range over the 13,376 ``core_clk`` sinks. The trace is a reading, not a pass or fail check. The commands ran in a copy of route-9's build folder, with ``TRACE_PINS``, ``TRACE_CORNER``, ``TRACE_PATH`` and ``TRACE_DERATE`` as given below.

trace-1: core_clk insertion at SS
---------------------------------

Late arrivals with the constraints' 5% derate, as the own clock check reads them (``make trace-clock``, the defaults). The latest of the 13,376 sinks is at 348.3 ps and the earliest at 278.9 ps, as own-9 read. The path to the latest sink (ps):

::

   path to u_egress0.mem[7][35]_reg/CLK
   rise      step      fall      step      spread   slew_r   slew_f   fanout cell                       clock        pin
   0.0                 0.0                 0.0      25.0     20.9     1      port                       core_clk     core_clk
   10.1      10.1      9.0       9.0       -1.2     25.0     20.9            BUFx16f_ASAP7_75t_SL       core_clk     input8372/A
   31.8      21.7      32.1      23.1      0.2      13.8     13.3     2      BUFx16f_ASAP7_75t_SL       core_clk     input8372/Y
   44.7      12.8      44.8      12.7      0.2      41.9     41.3            BUFx12_ASAP7_75t_L         core_clk     clkbuf_0_net8372/A
   82.9      38.3      87.3      42.4      4.3      22.6     21.4     2      BUFx12_ASAP7_75t_L         core_clk     clkbuf_0_net8372/Y
   87.0      4.1       91.3      4.1       4.3      25.1     24.1            BUFx12_ASAP7_75t_L         core_clk     clkbuf_1_1_0_net8372/A
   119.1     32.1      126.9     35.6      7.9      22.2     21.6     2      BUFx12_ASAP7_75t_L         core_clk     clkbuf_1_1_0_net8372/Y
   124.0     5.0       131.9     5.0       7.9      25.9     25.5            BUFx12_ASAP7_75t_L         core_clk     clkbuf_2_3_0_net8372/A
   157.2     33.2      168.7     36.8      11.5     23.6     22.3     2      BUFx12_ASAP7_75t_L         core_clk     clkbuf_2_3_0_net8372/Y
   162.7     5.5       174.2     5.5       11.5     27.8     26.9            BUFx12_ASAP7_75t_L         core_clk     clkbuf_3_6_0_net8372/A
   211.2     48.5      223.6     49.4      12.4     63.3     51.8     13     BUFx12_ASAP7_75t_L         core_clk     clkbuf_3_6_0_net8372/Y
   221.3     10.1      233.5     9.9       12.2     68.5     58.1            BUFx12_ASAP7_75t_L         core_clk     clkbuf_leaf_30_net8372/A
   276.2     54.8      289.6     56.1      13.4     56.6     49.2     13     BUFx12_ASAP7_75t_L         core_clk     clkbuf_leaf_30_net8372/Y
   287.9     11.7      301.3     11.7      13.4     64.6     58.6            ICGx5_ASAP7_75t_L          core_clk     u_egress0._2714__1/CLK
   343.5     55.6      356.1     54.8      12.6     60.3     46.9     18     ICGx5_ASAP7_75t_L          core_clk     u_egress0._2714__1/GCLK
   348.3     4.8       360.9     4.8       12.6     61.5     48.4            SDFHx1_ASAP7_75t_L         core_clk     u_egress0.mem[7][35]_reg/CLK

The stage budget of the design plan (Clock trees, Insertion budget) is set against this path there.

trace-1: lane clock duty-cycle distortion
-----------------------------------------

Without derates (``TRACE_DERATE=0``), as the switchover simulation's delays have none, for ``lane_clk0`` and ``lane_clk1`` from the ``cpri_clk_10`` port, at SS with late (max) arrivals and at FF with early (min) arrivals, the values that ``make switch-sim`` takes from the SDF at each corner, and at FF with late arrivals as well. Spread in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - SS, max
     - FF, min
     - FF, max
     - switch-4 (simulation)
   * - lane 0 mux output
     - 22.1
     - 4.9
     - 9.0
     - \-
   * - lane 1 mux output
     - 22.0
     - 5.3
     - 9.6
     - \-
   * - mux outputs, largest
     - 22.1
     - 5.3
     - 9.6
     - 22.0 at SS (1.3343 ns), 7.0 at FF (1.3493 ns)
   * - lane 0 flops, 105 sinks
     - 28.2 to 28.5
     - 6.0 to 6.5
     - 10.4 to 11.1
     - \-
   * - lane 1 flops, 105 sinks
     - 32.3 to 32.6
     - 6.7 to 6.8
     - 11.2 to 11.3
     - \-
   * - lane flops, largest
     - 32.6
     - 6.8
     - 11.3
     - 33.0 at SS (1.3233 ns), 9.0 at FF (1.3473 ns)

At SS the static reading agrees with switch-4 within 0.4 ps at the flops and 0.1 ps at the mux outputs. At FF the simulation's 9.0 ps and 7.0 ps lie between the early-arrival reading (6.8 and 5.3 ps) and the late-arrival one (11.3 and 9.6 ps); the simulation takes the SDF's early values, and the 2 ps between it and the early-arrival reading has not been traced.

The path to lane 1's latest flop at SS, where the distortion is largest (ps, no derate):

::

   path to u_lane_tx1.word_data[22]_reg/CLK
   rise      step      fall      step      spread   slew_r   slew_f   fanout cell                       clock        pin
   0.0                 0.0                 0.0      26.5     21.9     1      port                       cpri_clk_10  cpri_clk_10
   10.6      10.6      9.3       9.3       -1.2     26.5     22.0            BUFx16f_ASAP7_75t_SL       cpri_clk_10  input8373/A
   30.6      20.0      30.8      21.5      0.2      11.5     11.8     2      BUFx16f_ASAP7_75t_SL       cpri_clk_10  input8373/Y
   35.0      4.4       35.3      4.4       0.2      17.5     17.5            BUFx12_ASAP7_75t_L         cpri_clk_10  clkbuf_0_net8373/A
   60.1      25.1      64.1      28.8      4.0      12.0     13.3     2      BUFx12_ASAP7_75t_L         cpri_clk_10  clkbuf_0_net8373/Y
   60.4      0.3       64.4      0.3       4.0      12.0     13.3            BUFx12_ASAP7_75t_L         cpri_clk_10  clkbuf_1_0__f_net8373/A
   86.3      25.9      94.4      30.0      8.1      17.4     17.4     2      BUFx12_ASAP7_75t_L         cpri_clk_10  clkbuf_1_0__f_net8373/Y
   86.9      0.6       95.0      0.6       8.1      17.5     17.5            ICGx2_ASAP7_75t_L          cpri_clk_10  u_lane_mux1.u_gate10.u_icg/CLK
   103.5     16.6      112.9     17.9      9.4      8.0      6.8      1      ICGx2_ASAP7_75t_L          cpri_clk_10  u_lane_mux1.u_gate10.u_icg/GCLK
   103.5     0.0       112.9     0.0       9.4      8.0      6.8             OR2x2_ASAP7_75t_L          cpri_clk_10  u_lane_mux1.u_or/A
   139.6     36.1      152.0     39.1      12.4     52.5     43.0     1      OR2x2_ASAP7_75t_L          cpri_clk_10  u_lane_mux1.u_or/Y
   145.6     6.0       158.0     5.9       12.4     54.9     45.9            AO22x2_ASAP7_75t_L         cpri_clk_10  u_lane_mux1.u_test_mux/B1
   175.1     29.5      197.1     39.2      22.0     18.1     16.9     1      AO22x2_ASAP7_75t_L         lane_clk1    u_lane_mux1.u_test_mux/Y
   175.2     0.1       197.2     0.1       22.0     18.1     16.9            BUFx12_ASAP7_75t_L         lane_clk1    clkbuf_0_lane_clk1/A
   204.9     29.7      230.0     32.8      25.1     21.6     20.6     4      BUFx12_ASAP7_75t_L         lane_clk1    clkbuf_0_lane_clk1/Y
   208.1     3.3       233.3     3.2       25.1     23.4     22.5            BUFx12_ASAP7_75t_L         lane_clk1    clkbuf_2_1_0_lane_clk1/A
   235.5     27.3      264.2     30.9      28.7     13.1     14.1     2      BUFx12_ASAP7_75t_L         lane_clk1    clkbuf_2_1_0_lane_clk1/Y
   236.3     0.8       265.0     0.8       28.7     13.3     14.2            BUFx12_ASAP7_75t_L         lane_clk1    clkbuf_3_3__f_lane_clk1/A
   265.2     28.9      297.5     32.5      32.3     27.8     25.9     22     BUFx12_ASAP7_75t_L         lane_clk1    clkbuf_3_3__f_lane_clk1/Y
   272.8     7.6       305.1     7.6       32.3     35.6     34.2            SDFHx1_ASAP7_75t_L         lane_clk1    u_lane_tx1.word_data[22]_reg/CLK

Stage by stage at SS, lane 1 (lane 0 alike, with one lane-tree level fewer): the port's drive -1.2 ps, the SLVT port buffer +1.4, the two BUFx12 levels of the ``cpri_clk_10`` tree +3.8 and +4.1, the option-10 ICG +1.3, the OR2 +3.0, the AO22 test mux +9.6, and the three BUFx12 levels of the lane tree +3.1, +3.6 and +3.6. At FF, early arrivals, the same stages give -0.3, +0.2, +0.8, +0.5, +0.2, +1.1, +2.9, +0.3, +0.7 and +0.5 ps. Every stage that adds is a non-inverting cell whose falling output is slower than its rising one, so nothing in the path undoes it.

clock-vt-1: core_clk tree buffers in SLVT
-----------------------------------------

The trial script ``flow/trials/clock_tree_vt.tcl`` swaps the buffers of one clock's tree (and its clock gates, if asked) to their twins of another threshold voltage in the trace's session, on route-9's database with its wires and parasitics, which stand because the twins share a footprint (``TRACE_ECO=flow/trials/clock_tree_vt.tcl TRIAL_CLOCK_PORT=core_clk TRIAL_VT=SL``). Late arrivals with the 5% derate, as the own clock check reads them:

.. list-table::
   :header-rows: 1

   * - core_clk tree
     - SLVT cells swapped
     - Latest sink, SS (ps)
     - Skew, SS (ps)
     - Latest sink, FF (ps)
   * - route-9 as built (trace-1)
     - 0 (the port buffer is SLVT already)
     - 348.3
     - 69.4
     - 223.1
   * - buffers above the leaf level (``TRIAL_EXCLUDE='clkbuf_leaf_*'``)
     - 130
     - 320.7
     - 71.8
     - 215.0
   * - every buffer
     - 359
     - 309.7
     - 65.9
     - \-
   * - every buffer and clock gate (``TRIAL_GATES=1``)
     - 1,410
     - 299.4
     - 56.8
     - \-

The copy was not repaired, routed or signed off: setup and hold after the swap, and sign-off's port-register window (whose budgets follow the mean clock arrival), were not read. The plan names the swap as the change that restores the insertion margin.
