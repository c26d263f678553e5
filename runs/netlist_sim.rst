Netlist simulations
===================

Two zero-delay simulations run on the gate-level netlist of ``meldorf_iwf``. The scan shift simulation shifts patterns through all 32 chains in the ``scan_shift`` mode and compares every bit at ``scan_out``. The reset simulation is four-state. It applies the resets, runs the functional clocks and checks that no control output is X or Z after reset.

Running them
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make scan-sim``
     - traces the chains in the netlist, builds the scan shift testbench with Verilator and runs it
   * - ``make scan-sim-fails``
     - swaps the SI connections of two neighbouring flops in chain 5 of a copy of the netlist, and requires the scan shift simulation to fail naming chain 5 and no other chain
   * - ``make xprop-sim``
     - builds the reset testbench with Icarus Verilog and runs it
   * - ``make xprop-sim-fails``
     - reruns the reset testbench with ``+skip_reset``, which never asserts the resets, and requires it to fail naming an unknown output
   * - ``make netsim-netlist NETSIM_DB=...``
     - writes the netlist of a database without taps, fillers and decaps to ``build/netsim``

You select the netlist with ``NETLIST`` (``build/flow/final.v`` by default) and the chain report with ``SCAN_REPORT`` (``build/flow/reports/scan_chains.txt``). Results go to ``build/netsim``. A run passes only when its log ends in a ``PASS`` line, so a crash or a missing netlist is a failure. To simulate a database before the final netlist exists, write its netlist first, for example ``make netsim-netlist NETSIM_DB=build/flow/place.odb`` followed by ``make scan-sim NETLIST=build/netsim/place.v``.

Cell models
-----------

The kit ships Verilog models of its cells for RVT only, in ``platforms/asap7/verilog/stdcell`` of the flow scripts. ``tests/asap7_cells.py`` writes them into ``build/netsim/asap7_cells.v`` once for each threshold suffix (``_L``, ``_R``, ``_SL``), with the taps, fillers and decaps as empty modules. It drops the specify blocks and feeds the ``delayed_`` inputs, which only the timing checks drive, straight from the pins. The clock gate ICGx2 keeps the kit's latch-and-AND model, so no model of our own is needed. The macros use ``tb/fakeram_256x128.sv``.

Every flop and latch output is given a delay of 10 ps. The clock trees of a placed netlist are chains of zero-delay buffers, so without that delay a flop near the root could change before a flop at the end of a longer branch has sampled it.

Scan shift simulation
---------------------

``scan_mode`` and ``scan_en`` are held at 1, as the ``scan_shift`` mode requires, every reset is held high and every functional input low. All six clock ports run at 100 MHz. In ``scan_mode`` each lane mux passes ``cpri_clk_10`` through its ``u_test_mux``, so chains 28 and 29 (``lane_clk0`` and ``lane_clk1``) shift on ``cpri_clk_10``. ``cpri_clk_7`` is pulsed for 2 ns inside the low phase of ``cpri_clk_10``. A lane clock that also passed the gated option-7 path would then rise twice a cycle, which two overlapping 50% clocks would not show.

``tests/scan_chains.py`` reads the netlist and follows each chain from ``scan_in[k]`` through SI pins, buffers and inverters to its ``scan_out`` port. The scan flop SDFH has only QN, so each flop inverts, and each inverter on the way counts as well. The script writes the chain table that the testbench includes: the length in the netlist and in the chain report, the inversion parity up to each flop, and the flops to be loaded. The testbench fails a chain whose traced length, first or last flop differs from the report, and fails when a scan flop lies on no chain.

The testbench shifts five phases of 741 cycles, the longest chain. The patterns are built so that the flops of every chain hold QN 0 at the end of phase 1, QN 1 after phase 2, random values after phase 3 and their complement after phase 4. Phase 5 shifts zeros to unload. Every ``scan_out`` bit is compared from the cycle in which the first bit has passed the chain. The expected bit is the one shifted in a report length earlier, inverted when the traced parity of the chain is odd. After each load, twelve flops are checked by value, and each must have held both 0 and 1:

.. list-table::
   :header-rows: 1

   * - Flops
     - Chain
   * - ``u_lane_mux0`` and ``u_lane_mux1``: ``u_sync10.meta_reg``, ``on_opt10_reg``
     - 30 (``cpri_clk_10``)
   * - ``u_lane_mux0`` and ``u_lane_mux1``: ``u_sync7.meta_reg``, ``on_opt7_reg``
     - 31 (``cpri_clk_7``)
   * - ``u_regs.opt7_req_reg``, ``u_option_switch.sel_opt7_reg``, ``opt7_reg``, ``target_reg``
     - core chains

Reset simulation
----------------

The reset testbench runs under Icarus Verilog, so X and Z are kept. The clocks run at their functional rates, which are 1105.92 MHz for ``core_clk``, 390.625 MHz for the Ethernet clocks, 100 MHz for ``cfg_clk``, and 368.64 and 122.88 MHz for the two CPRI clocks. ``scan_mode`` and ``scan_en`` are 0, and every functional input is 0. One signal drives all six reset ports. It is low from time 0 for 200 ns and is then released. From 100 ns after the release to 2,000 ns after it, the testbench looks at the control outputs whenever one of them changes, once the time step has settled:

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``pll_freq_update``
     - never X or Z
   * - ``cpri0_tx_ctrl``, ``cpri1_tx_ctrl``
     - never X or Z
   * - ``cpri0_tx_bf_start``, ``cpri1_tx_bf_start``
     - never X or Z
   * - ``csr_ack``
     - never X or Z
   * - ``csr_err``, ``csr_rdata``
     - never X or Z while ``csr_ack`` is high

``csr_err`` and ``csr_rdata`` have no reset and are valid only with ``csr_ack``, so they are checked only then. At 300 ns the testbench reads ``ID`` through the four-phase handshake and requires 0x495701NN with ``csr_err`` 0, so that ``csr_ack`` is seen to rise and fall. The data outputs ``pll_freq_word``, ``cpri0_tx_data`` and ``cpri1_tx_data`` are reported at the end but not checked.

Results
-------

The final netlist ``build/flow/final.v`` did not exist yet when these runs were made. The targets were run on netlists written with ``make netsim-netlist`` from databases of two runs of the main flow at commit acb9d95 (working tree), each with the chain report of its own run. The first run gave the stitched and the placed netlist, and the second, after the flow settings had changed, the clock-tree netlist.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Run
     - Result
     - Time
   * - stitched, first run
     - scan shift testbench under Icarus Verilog 13.0
     - pass, 102,006 bits
     - 1,230 s
   * - stitched, first run
     - scan shift testbench under Verilator 5.046
     - pass, 102,006 bits
     - 312 s build, 205 s run
   * - placed, first run
     - ``make scan-sim``
     - pass, 102,006 bits, 12 flops held 0 and 1
     - 522 s
   * - placed, first run
     - ``make scan-sim-fails``
     - chain 5 caught, no other chain named
     - 644 s
   * - placed, first run
     - ``make xprop-sim-fails`` (runs ``make xprop-sim`` first)
     - pass, then the missing reset caught
     - 242 s
   * - placed, first run, test inverter of ``u_lane_mux0`` fed with 0
     - ``make scan-sim``
     - wrong bits on chain 28 only
     - 674 s
   * - clock tree, second run
     - ``make xprop-sim``
     - pass
     - 45 s
   * - clock tree, second run
     - ``make scan-sim``
     - pass, 102,006 bits, 12 flops held 0 and 1
     - 547 s

The pass of ``make scan-sim`` on the clock-tree netlist ends with::

   scan_shift_tb: phase 5 of 5 shifted at 37054 ns
   PASS scan_shift_tb: 32 chains, 102006 bits compared, 12 flops held 0 and 1

The chain tracer found all 16,586 scan flops on the 32 chains, with the lengths of the chain report (579 or 580 on chains 0 to 22, 740 or 741 on the Ethernet chains, 85 on ``cfg_clk``, 102 on each lane and 4 on each CPRI clock). The zero-delay clock trees of that netlist shift correctly with the 10 ps flop delay.

In ``make scan-sim-fails`` the SI connections of ``u_servo.row_pair[48]_reg`` and ``u_servo.row_pair[46]_reg`` were swapped, which takes one flop out of chain 5::

   FAIL chain 5 (core_clk): 578 flops traced in the netlist, 579 in the chain report
   FAIL 1 scan flops are on no chain
   FAIL chain 5 (core_clk): shift 578, scan_out[5] is 0, expected 1
   FAIL chain 5 (core_clk): 2065 of 3127 bits wrong

To check that the test path of the lane clock mux is covered, the input of ``u_lane_mux0.u_test_inv`` was tied to 0 by a one-line edit of a copy of the placed netlist, so that lane 0 takes the OR of both gated clocks in shift as well. ``cpri_clk_7`` then adds a second edge in each cycle, and only the lane 0 chain fails::

   FAIL chain 28 (lane_clk0): shift 101, scan_out[28] is 1, expected 0
   FAIL chain 28 (lane_clk0): 1514 of 3604 bits wrong

That run was checked against the chain report of the second flow run by mistake, so it also reported the first or last flop as different on all 32 chains. The chain lengths agreed, so the bit comparison was not affected. Note that the netlist and the chain report must come from the same run of the flow. A mismatch shows as that message on every chain.

The reset run on the clock-tree netlist ends with::

   reset_x_tb: ID reads 0x49570108, csr_err 0
   reset_x_tb: basic frames seen, lane 0 7, lane 1 7
   reset_x_tb: not checked, unknown bits at the end: pll_freq_word 0, cpri0_tx_data 0, cpri1_tx_data 0, csr_rdata 0
   PASS reset_x_tb: 6 control outputs known from 300.0 to 2200.0 ns

Every control output is known from the first edges of its clock while the resets are still low (the lane outputs from 5 ns). With ``+skip_reset`` every control output stays unknown, for example ``FAIL csr_ack is unknown at 300.000 ns``.

Runs on the restitched chains
-----------------------------

After the chains were restitched by clock leaf, ``make scan-sim`` ran on the netlist of the first restitched database (commit ce30205, written with ``make netsim-netlist NETSIM_DB=build/flow/scan_reorder.odb``) and passed with 102,006 bits compared and 12 flops held 0 and 1. That database also carried the repair-buffer fault that sign-off's ``equiv`` found, which the shift simulation cannot see, since it holds ``scan_en`` at 1.

On the globally routed database of route-4 (903e4a8), ``make netsim-netlist NETSIM_DB=build/flow/global_route.odb`` and then ``make xprop-sim`` and ``make scan-sim`` with ``NETLIST=build/netsim/global_route.v`` both passed:

::

   PASS reset_x_tb: 6 control outputs known from 300.0 to 2200.0 ns
   PASS scan_shift_tb: 32 chains, 102006 bits compared, 12 flops held 0 and 1

The reset simulation now includes the lane output gate of commit 44323ba. The failing-input targets were not run again on these netlists.

Runs on the final netlist
-------------------------

On the routed database of route-5 (eea61a9), ``make scan-sim`` and ``make xprop-sim`` with the default ``NETLIST=build/flow/final.v`` both passed:

::

   scan_chains: 82710 cells, 16586 scan flops
   PASS scan_shift_tb: 32 chains, 102006 bits compared, 12 flops held 0 and 1
   reset_x_tb: not checked, unknown bits at the end: pll_freq_word 0, cpri0_tx_data 0, cpri1_tx_data 0, csr_rdata 0
   PASS reset_x_tb: 6 control outputs known from 300.0 to 2200.0 ns

The failing-input targets (``scan-sim-fails``, ``xprop-sim-fails``) were not run again on this netlist.

Not covered
-----------

Both simulations are zero-delay, so they check function and connection, not timing. The scan simulation holds ``scan_en`` at 1 throughout, so no capture cycle is simulated. Verilator is two-state, so an X on a scan path shows as a wrong bit rather than as X. The Icarus run on the stitched netlist covers the same patterns four-state.

Runs on route-8
---------------

On route-8's final netlist (2badf4a, the release run's clone), ``make scan-sim`` and ``make xprop-sim`` both passed:

::

   scan_chains: 79531 cells, 16633 scan flops
   PASS scan_shift_tb: 32 chains, 102119 bits compared, 12 flops held 0 and 1
   PASS reset_x_tb: 6 control outputs known from 300.0 to 2200.0 ns

The failing-input targets were not run again on this netlist.

Runs on route-9
---------------

Inside route-9's ``make signoff`` (89c8d81), ``make scan-sim`` and ``make xprop-sim`` both passed on the final netlist:

::

   PASS scan_shift_tb: 32 chains, 102119 bits compared, 12 flops held 0 and 1
   PASS reset_x_tb: 6 control outputs known from 300.0 to 2200.0 ns

The failing-input targets were not run again on this netlist.
