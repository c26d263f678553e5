Hold repair after the clock trees
=================================

Hold is repaired after the tree in ``make cts`` at the fast corner (FF, 0.77 V, 0 C), with a 15 ps margin and placement parasitics.

First run (hold-1), six scenes. The stage loaded the three modes at both corners and ran ``repair_timing -hold`` once. It found 12,184 endpoints with hold violations and printed no further progress in 40 minutes. A stack sample showed the repair inside ``Sta::worstSlack``: around each buffer that it inserts, the repair computes the worst setup slack over every loaded scene, to undo a buffer that costs setup. The run was stopped.

Second run (hold-2), one mode a session. The stage loaded one mode at the fast corner in each of three sessions, scan shift first, each read with ``read_sdc -mode``.

.. list-table::
   :header-rows: 1

   * - Session
     - Endpoints violating
     - Hold buffers
     - Worst hold after
   * - scan_shift
     - 16,939
     - 15,068
     - -189.0 ps (a scan input, mended by the next session)
   * - func_opt10
     - 3,224
     - 5,579
     - +14.1 ps
   * - func_opt7
     - 10
     - 10
     - +15.0 ps

The three sessions took 354 s together and raised the cell count from 79,213 to 103,559. Of the 20,657 buffers, 9,105 drive scan inputs (SI) and 9,412 drive another hold buffer, so most of the count is in chains. The longest chains sit on input ports, for example 24 buffers between ``tu_frame_sync`` and its first register.

Cause of the port chains. The flow reads each mode with ``read_sdc -mode``, and in that case the input delays lose their reference pin, so a port is launched at the clock edge rather than at the mean register arrival:

::

    0.0    0.0   clock network delay (propagated)
    0.0    0.0 v input external delay
    1.6    1.6 v tu_frame_sync (in)

The same database and SDC read by a plain ``read_sdc``, as sign-off reads them, count the port from the reference register, 192.6 ps later at FF:

::

    1.7  192.6 ^ u_regs.pll_nominal[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
    0.0  192.6 v input external delay

Every input therefore took about 190 ps of hold buffering that sign-off does not ask for, and the same delay counts against its setup budget. The scan chains' own hold buffers (one or two a link) come from skew between neighbours on different leaves, since the chains are stitched by location before the tree exists.

Third run (hold-3), plain SDC. Each hold session now reads the fast corner's Liberty alone and its mode's SDC without ``-mode``, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Session
     - Endpoints violating
     - Hold buffers
     - Worst hold after
   * - scan_shift
     - 12,183
     - 14,678
     - -40.8 ps (``addr_in[3]`` of a macro, which the repair could not mend)
   * - func_opt10
     - 3,223
     - 4,651
     - +14.8 ps
   * - func_opt7
     - 10
     - 9
     - +15.0 ps

The sessions took 335 s and left 102,240 cells, so the ports' share was about 1,300 buffers. Most of the rest sit on scan links. A typical one is a QN to SI connection of 30 ps between two registers of one clock, where the capture register hangs below a clock gate and is reached 21 ps later, and the 5% late derate on the capture clock, the 8 ps uncertainty and the 4 to 5 ps hold time of SI come on top:

::

   12.0   60.4 ^ u_csr_port._197_/GCLK (ICGx2_ASAP7_75t_L)
   ...
    0.2   94.7 ^ u_csr_port.csr_rdata[7]_reg/CLK (SDFHx1_ASAP7_75t_L)
    8.0  102.7   clock uncertainty
    4.4  103.9   library hold time

Fourth run (hold-4), chains restitched by leaf. A new stage, ``make scan_reorder``, runs after the clock trees. It orders each domain's flops leaf by leaf (a nearest-neighbour tour over the leaves' centres, then over the flops of each leaf), cuts the domain into balanced chains again and keeps the port buffers. The 1,016 repair buffers that had driven SI pins alone were left without loads and removed. The hold sessions were those of hold-3.

.. list-table::
   :header-rows: 1

   * - Session
     - Endpoints violating
     - Hold buffers
     - Worst hold after
   * - scan_shift
     - 3,607
     - 7,616
     - +14.8 ps
   * - func_opt10
     - 12
     - 12
     - +15.0 ps
   * - func_opt7
     - 0
     - 0
     - +15.0 ps

Hold repair inserted 7,628 buffers in place of 19,338, and the macro address pin that hold-3 left at -40.8 ps was mended. The functional sessions found 12 endpoints in place of 3,233. Why the functional count fell that far was not examined. The first restitch also moved the input of a repair buffer that fed logic besides the chain's port buffer, and sign-off's equivalence check found seven registers of ``u_parser1`` changed on that database. The walk from a chain's port now stops at the first net with another sink, and ``equiv`` passes on the restitched database (run equiv-reorder, 6 of 6 items). The figures above come from the second restitch (commit cb754b9), which removed the same 1,016 buffers. The first had given 3,608 endpoints and 7,617 buffers in scan shift.

Cause of the shift repairs, read on the database before hold repair (``cts_setup`` of route-4, commit 903e4a8) with estimated wires at FF, by a probe script that was not committed. In ``scan_shift``, 1,989 endpoints have less than the 15 ps repair margin:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - ``scan_shift``
     - ``func_opt10``
   * - macro inputs (``wd_in``, ``addr_in``, ``ce_in``, ``we_in`` of the eight SRAMs)
     - 1,104
     - 1,104
   * - SI pins, launch and capture on the same clock leaf
     - 361
     - 361
   * - D pins
     - 516
     - 374
   * - asynchronous reset pins
     - 8
     - 0

Most of the 7,616 buffers therefore sit ahead of the macros, whose Liberty view asks 50 ps of hold at every input in every corner (a flat table), and the same pins need them in the functional modes, where the ``scan_shift`` session had already mended them. The SI links that miss share their clock leaf with the register that drives them: the QN to SI connection of about 30 ps is shorter than the SI hold time, the 8 ps uncertainty and the margin. The D pins that only ``scan_shift`` shows are 142 registers of the two Ethernet parsers, reached from their input ports. The flow times D pins in ``scan_shift`` because it leaves ``scan_en`` free; sign-off holds ``scan_en`` at 1 in that mode.

Open. The setup repairs after the tree and at global route still load all modes with ``-mode``, so they time the ports from the clock edge.

hold-5
------

hold-5 is the hold stage of route-6: the same three sessions at FF, on the placement at a density of 0.50, with the clock gates split into leaf copies and the tree's dummy loads kept through the scan restitch. The endpoints under the 15 ps margin before repair were counted the same way, in ``scan_shift`` on the ``cts_setup`` database with placement estimates.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - hold-4 (route-4)
     - hold-5 (route-6)
   * - macro inputs
     - 1,104
     - 1,069
   * - D pins
     - 516
     - 222
   * - SI pins
     - 361
     - 114
   * - asynchronous reset pins
     - 8
     - 12
   * - endpoints in all
     - 1,989
     - 1,417
   * - hold buffers inserted (``scan_shift``, ``func_opt10``, ``func_opt7``)
     - 7,616, 12, 0
     - 4,995, 13, 0

The SI and D misses fell with the tree: its leaves now hold flops of one gate copy or one register cluster, and fewer delay buffers separate neighbouring leaves. The macro inputs are now three quarters of the endpoints and most of the buffers. The macros' clock pins are among the latest ``core_clk`` sinks (cts-4), so every input launched from an earlier register needs its 50 ps of hold padded. Feeding each macro's clock buffer from one level above its leaf was tried on the route-6 placement (estimated, SS): the macros were then clocked at 278.7 ps, 28 ps before the earliest register (306.8 ps), and the ``core_clk`` skew over all sinks rose to 90.2 ps against the 80 ps limit. The skew window therefore leaves the macros at most about 10 ps of lead while the registers spread over 62 ps, and the change was not taken. A narrower register spread would make room for it.
