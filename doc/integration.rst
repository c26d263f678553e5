Meldorf-IWF integration
=======================

Meldorf-IWF is delivered as a hard block of 245.862 x 176.850 um in ASAP7. It routes its signals on M1 to M7, leaves one third of the M7 tracks open for the chip in eight vertical stripes, and brings its supplies out on M9. Its ports, frame formats and registers are defined in the interface specification (Meldorf-IWF interface), and how it is built in the design plan (Meldorf-IWF design plan). This guide gives what you need to place twelve copies on a chip, feed their clocks, resets and supplies, time them, drive them from software and test them.

The measured figures below are release 1.3's. They come from the routed block of run route-14 and from the runs named with each figure. Release 1.3's sources add the servo re-seed and seven repairs to release 1.1's (see Changes in release 1.3), and its pins and grid are release 1.1's: route-13 is a run of release 1.1's flow scripts with its signal pins placed from a table of route-11's, and all 480 signal pins of its abstract were compared with that table, with 0 misses. route-13 was built at commit 8ba904a by ``make gds`` from an empty build folder. It was stopped once in its ECO hold fix stage and resumed from the swap stage's database at 1a464d2, whose flow inputs equal 8ba904a's, and every earlier stage was kept by its content hash. route-14 took route-13's hold-fixed database through the clock ECO stage at f2e4294 (948a17e for its routing), which moved one flop from a branch net of the ``core_clk`` tree to a leaf, set the threshold voltages of the lane trees' inverters, and routed the block again from its guides. The cells, their places and the pins are route-13's. Its sign-off run is signoff-full-10 (see Open items), and run handoff-8 wrote the views from its database. Like route-11, and against release 1.0's route-9, it has M8 power straps on a 10.8 um pitch (see Power), the ``core_clk`` tree's buffers and clock gates in SLVT (see Clock latency), and a pair of inverters for each buffer on the lane clock paths.

Views
-----

``make handoff`` writes the views into ``build/handoff/``, from the routed, filled database of the flow's ``gds`` stage. ``manifest.tsv`` lists every file with its size, SHA-256, run and commit, and ``reports/check.txt`` holds the read-back of the abstract in OpenROAD and of every model in OpenSTA. handoff-8 took every file from route-14 at commit a1ce2b3 and passed 88 of 88 read-back checks.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``meldorf_iwf.lef``
     - abstract: size, pins, obstructions on every layer, with the kept M7 stripes left open
   * - ``lib/meldorf_iwf_MODE_CORNER.lib``
     - timing model for each mode (``func_opt10``, ``func_opt7``, ``scan_shift``) at SS, TT and FF, library ``meldorf_iwf_MODE_CORNER``, cell ``meldorf_iwf``
   * - ``meldorf_iwf.gds``
     - layout, with the SRAMs (``fakeram_256x128``) as abstracts, since the kit has no layout for them
   * - ``meldorf_iwf.v``
     - final netlist, without taps and fill
   * - ``meldorf_iwf.spef``
     - parasitics, extracted once with the kit's only rule set, so one file serves SS, TT and FF
   * - ``sdc/meldorf_iwf_MODE_CORNER.sdc``
     - the sign-off constraints of each mode as read at each corner
   * - ``meldorf_iwf.odb``
     - routed database
   * - ``reports/``
     - setup and hold reports of each mode and corner, ``summary.txt`` with the worst slacks

The SDC is written at each corner because every port delay counts from the port register nearest the mean clock arrival, and that register can differ between corners. The models are written from the same constraints without ``set_driving_cell``, because ``write_timing_model`` would otherwise add the clock port's driving cell to every arc. The SRAM has one Liberty view (typical) for every corner, which sign-off covers with 10% on its delays. No port path passes through an SRAM, since every input is registered next to its pin and every output comes from a register.

Placing the block
-----------------

Pins
~~~~

Signal pins sit on three edges, on M4 at the west and east edges and on M5 at the north edge. The south edge has no pins, because the eight SRAMs sit along it. Each reset is placed next to its clock. The positions are the pin centres of the abstract in handoff-8, measured from the block's lower left corner. Every signal pin of handoff-8's abstract has the layer and shape of release 1.1's placement, and its supply pins are the M9 straps of release 1.1 (see Power), so the positions below did not change.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Ports
     - Position (um)
   * - west, M4
     - ``eth0_rx_*``
     - y 139.5 to 163.1
   * - west, M4
     - ``eth1_rx_*``
     - y 151.8 to 174.4
   * - west, M4
     - ``eth_rx_clk1``, ``rst_eth1_n``, ``eth_rx_clk0``, ``rst_eth0_n``
     - y 168.7 to 173.0
   * - east, M4
     - ``cpri1_tx_*``
     - y 88.4 to 112.2
   * - east, M4
     - ``cpri0_tx_*``
     - y 130.0 to 159.7
   * - east, M4
     - ``cpri_clk_7``, ``rst_lane1_n``, ``cpri_clk_10``, ``rst_lane0_n``
     - y 172.9 to 173.2
   * - north, M5
     - ``scan_in``, ``scan_en``, ``scan_mode``
     - x 37.7 to 40.9
   * - north, M5
     - ``cfg_clk``, ``rst_cfg_n``, ``csr_*``
     - x 79.0 to 119.9
   * - north, M5
     - ``tu_frame_sync``, ``core_clk``, ``rst_core_n``
     - x 125.7 to 125.9
   * - north, M5
     - ``pll_freq_word``, ``pll_freq_update``
     - x 127.9 to 172.2
   * - north, M5
     - ``scan_out``
     - x 205.0 to 207.9
   * - M9
     - ``VDD``, ``VSS``
     - see Power

The block's width and height are not multiples of the track pitches, so a mirrored or rotated copy puts its pins and stripes off the chip's tracks unless its placement allows for that. The views were checked in the R0 orientation only.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Eight vertical stripes of M7, each 158 tracks (10.112 um) wide and running the full height of the block, are kept free for the chip's buses. The block routes nothing in them, and its own M7 straps lie between them. The abstract leaves them open, and handoff-8's read-back found no M7 obstruction of the abstract in a stripe.

.. list-table::
   :header-rows: 1

   * - Stripe
     - x (um)
   * - 0
     - 12.144 to 22.256
   * - 1
     - 42.352 to 52.464
   * - 2
     - 72.560 to 82.672
   * - 3
     - 102.768 to 112.880
   * - 4
     - 132.912 to 143.024
   * - 5
     - 163.120 to 173.232
   * - 6
     - 193.328 to 203.440
   * - 7
     - 223.536 to 233.648

Outside the stripes, M7 and every other layer up to M9 are obstructed wherever the block has a shape, so the chip routes over the block only in the stripes.

Power
~~~~~

The supply pins are the block's M9 straps, eight pairs of 1.6 um with 0.4 um between ``VSS`` and ``VDD``, on a 32.4 um pitch, running from y 2.151 to y 174.699 (handoff-8's abstract). M8 carries pairs of the same straps horizontally on a 10.8 um pitch, and M7 has pairs of 0.544 um straps at most 5 um apart between the kept stripes. Below that the grid has M5 and M6 straps on a 10.8 um pitch and M1 and M2 rails, and M5 straps cross the SRAMs down to their M4 supply pins.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps, left edge x (um)
   * - ``VSS``
     - 5.36, 37.76, 70.16, 102.56, 134.96, 167.36, 199.76, 232.16
   * - ``VDD``
     - 7.36, 39.76, 72.16, 104.56, 136.96, 169.36, 201.76, 234.16

M8 carries 16 pairs of 1.6 um straps on a 10.8 um pitch (``PDN_M8_PITCH`` 10.8, ``PDN_M8_OFFSET`` 4.6), the lowest with ``VSS`` from y 5.96 to 7.56 and ``VDD`` from y 7.96 to 9.56, and the rest every 10.8 um above, up to ``VDD`` at y 169.96 to 171.56 (read from route-13's database). One pair in three lies on a row of the sign-off feed points, as the five pairs of release 1.0 did (``VSS`` 16.76 to 18.36, ``VDD`` 18.76 to 20.36, and every 32.4 um above), and the others lie 10.8 um either side, so that a feed point anywhere along an M9 strap is within 5.4 um of an M8 strap of its net. The M9 straps and the supply pins did not change.

Connect the chip's supply to every M9 strap. The static IR limit is 3% on each rail, 21 mV at the 0.7 V of sign-off's IR check, and the block's drop counts against the share of it that the chip gives the block. Sign-off feeds each net at 40 points, every 32.4 um along each M9 strap from 16.2 um above its lower end, as bumps above the straps would (``signoff/power_sources.toml``). It counts about 3 mW for each SRAM, from the clock-pin energy of its Liberty view. In signoff-full-10 route-14 drew 43.51 mW on the workload at TT, of which 24.85 mW was in the eight SRAMs, 9.06 mW in the clock network and 1.18 mW leakage (release 1.1's route-11: 42.25 mW). That is about 1.55 mA at each point.

signoff-full-10 read a static drop of at most 2.41% (16.9 mV) on route-14 with the feed points on the block's rows. On route-13, signoff-full-7 read 2.24% (15.7 mV) on ``VDD`` and 2.42% (16.9 mV) on ``VSS``, with the worst points at ``clkbuf_leaf_101_net9679`` (58.64, 20.25) on ``VDD`` and ``clkload10`` (58.40, 19.98) on ``VSS``, in the channel between the pairs of banks 0-1 and 2-3, near the foot of the macro row. Release 1.1's route-11 read 1.84% and 1.77% in signoff-full-6. route-8, whose M8 straps did not run under the feed rows, read 3.29% and 3.11% in signoff-full-3, most of it on the 11 to 21 um of M9 between each feed point and the nearest M8 strap. The Meldorf-IWF design plan (section Floorplan, Power) breaks the drop down by layer.

Place each copy so that a bump of each net lands on every M9 strap of that net, at the x positions in the table above. In y the bumps may fall anywhere along the straps. Run ir-sweep-10 moved every feed point up the straps of route-10's final database, which has the same grid, by 18 offsets from 0 to 28.21 um, in steps of at most 1.35 um over one M8 pitch and at the placements below, and sign-off's ir check read at most 2.35% (``VDD``, at 14.85 um) against the 3% limit (runs/ir_sweep.rst). A copy mirrored about the x axis (MX) sees its feed rows 10.55 um up the straps and read 1.81%, and a copy stacked above another on the bump grid sees them 14.85 um up and read 2.35%. Do not mirror a copy about the y axis (MY or R180): that swaps the ``VSS`` and ``VDD`` straps of each pair. The views were checked in R0 only (see Placement). Release 1.0's grid, with one M8 pair a feed row, read 3.62% for a mirrored copy (ir-sweep-9), and its copies had to sit unmirrored with the feed rows under the bumps. A sparser feed than one bump a strap every 32.4 um, or a supply that arrives with drop already taken, adds to the block's drop. In either case run the IR check again with your feed points (``make ir-sweep`` moves them in y).

Clocks
------

Every clock enters at a port and is buffered inside, and the lane clocks are made inside from the two CPRI clocks. The clocks are asynchronous to one another, and every crossing between them is synchronized inside, so you need not phase-align any two of them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Comes from
     - Clocks inside
   * - ``core_clk``
     - 1105.92 MHz
     - the chip's core clock
     - classifier, pool, scheduler, framers, frame timer, servo, registers
   * - ``eth_rx_clk0``, ``eth_rx_clk1``
     - 390.625 MHz
     - the receive clock of each 25GbE MAC, with that MAC's data
     - parsers, ingress FIFO write sides
   * - ``cpri_clk_10``
     - 368.64 MHz
     - the CPRI PLL, which ``pll_freq_word`` steers
     - lane mux enable stages, and both lanes at option 10 and in scan shift
   * - ``cpri_clk_7``
     - 122.88 MHz
     - the same PLL, at a third of ``cpri_clk_10``
     - lane mux enable stages, and both lanes at option 7
   * - ``cfg_clk``
     - 100 MHz
     - the master of the register port
     - register port request side
   * - ``lane_clk0``, ``lane_clk1``
     - as the option selects
     - the lane clock muxes inside
     - egress FIFO read sides, lane stages

Keep both CPRI clocks running whenever an option switch can happen, because each source's enable stage in the lane clock mux turns off on its own clock, and a switch waits until the new clock runs. The PCS lanes take each lane's output words on the lane clock that is selected inside, so clock them from the same PLL output as the option in force (``cpri_clk_10`` at option 10, ``cpri_clk_7`` at option 7).

Clock latency
~~~~~~~~~~~~~

The models carry each clock's insertion delay inside the block as their clock tree path arcs, from the earliest to the latest register. Build the chip's clock trees to the block's clock pins so that these latencies are allowed for. The figures are the rising-edge arcs of handoff-6's models of route-13, which carry no on-chip variation (see Timing models). handoff-8's models of route-14 have not been tabulated here.

.. list-table::
   :header-rows: 1

   * - Clock port
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 189 to 279
     - 150 to 223
     - 129 to 194
   * - ``eth_rx_clk0``
     - 184 to 213
     - 138 to 160
     - 113 to 130
   * - ``eth_rx_clk1``
     - 186 to 220
     - 139 to 164
     - 112 to 133
   * - ``cfg_clk``
     - 116 to 138
     - 88 to 104
     - 72 to 84
   * - ``cpri_clk_10``, with the lanes on it (``func_opt10``)
     - 94 to 327
     - 72 to 237
     - 61 to 192
   * - ``cpri_clk_7``, with the lanes on it (``func_opt7``)
     - 89 to 316
     - 68 to 231
     - 57 to 188

The first four are the same in every mode. The CPRI clock that does not carry the lanes reaches only its enable stages, at 89 to 102 ps at SS. In ``scan_shift`` the lanes run on ``cpri_clk_10`` through the test path, at 94 to 260 ps at SS. Release 1.1's handoff-5 read 207 to 271 ps for ``core_clk`` at SS, and 308 ps (``func_opt10``) and 298 ps (``func_opt7``) for the lanes' latest registers.

Each clock port drives its tree through an SLVT ``BUFx16f_ASAP7_75t_SL``, and the ``core_clk`` tree's buffers and clock gates are SLVT as well. With the sign-off derates, route-14's ``core_clk`` reaches its latest register at 306.7 ps at SS, inside the project's own limit of 350 ps, with 67.3 ps of skew against its limit of 80 ps (own-14, in every mode). At FF the figures are 209.1 ps and 51.6 ps. The lane clocks reach their latest registers at 355.9 and 377.8 ps at SS (``func_opt10``), against 400 ps. Release 1.1's route-11 read 300.6 ps and 56.9 ps for ``core_clk`` and 361.3 and 362.5 ps for the lanes.

Resets
------

Each domain has one active-low reset port. A reset is asserted asynchronously and released inside on two edges of its own clock, so that clock must run when the reset ends. Each reset must be held low for at least 100 ns, and the resets can be asserted and released in any order. The interface specification (Meldorf-IWF interface, section Resets) gives what each reset clears and what the other domains see.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released on
     - What to do around it
   * - ``rst_core_n``
     - ``core_clk``
     - wait six ``cfg_clk`` cycles after it ends before the first register request, or the request can be answered with ``csr_err``
   * - ``rst_eth0_n``, ``rst_eth1_n``
     - ``eth_rx_clk0``, ``eth_rx_clk1``
     - a frame that starts in the first three cycles after the reset ends is taken whole or not at all
   * - ``rst_lane0_n``, ``rst_lane1_n``
     - ``cpri_clk_10`` or ``cpri_clk_7``, as selected
     - assert together with the PCS lane's reset, because the word during which it falls is undefined; an option switch waits while a lane reset is held
   * - ``rst_cfg_n``
     - ``cfg_clk``
     - a request that is high in the first cycle after it ends is served

The simplest bring-up starts every clock, holds all resets low for at least 100 ns, releases them, and then programs the block over the register port. In test mode every reset synchronizer is bypassed, and each reset port then reaches its flops directly.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's port registers, and not from the clock pin. An input budget of 1,150 ps therefore means that the data may arrive at the pin up to 1,150 ps after its clock edge has reached the block's registers on the average. The models turn this into arcs from the clock pin. The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output, so drive each input at least that strongly and load each output with no more. In signoff-full-10 the ``core_clk`` port registers (80 of them) had 32.4 ps of port skew at SS, against the 45.2 ps that sign-off allows (release 1.1's route-11: 24.8 ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Counted from
     - Functional modes (ps)
     - Scan shift (ps)
   * - ``eth0_rx_*``, ``eth1_rx_*``
     - ``eth_rx_clk0``, ``eth_rx_clk1``
     - input, at most 1,150, at least 100
     - input, at most 4,000, at least 0
   * - ``cpri0_tx_*``, ``cpri1_tx_*``
     - ``lane_clk0``, ``lane_clk1``
     - output, 1,220 at option 10, 3,660 at option 7, at least 0
     - output, 4,000, at least 0
   * - ``pll_freq_word``, ``pll_freq_update``
     - ``core_clk``
     - output, 450, at least 0
     - output, 4,000, at least 0
   * - ``tu_frame_sync``
     - ``core_clk``
     - input, at most 400, at least 0
     - input, at most 4,000, at least 0
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - ``cfg_clk``
     - input, at most 4,000, at least 0
     - the same
   * - ``csr_ack``, ``csr_rdata``, ``csr_err``
     - ``cfg_clk``
     - output, 4,500, at least 0
     - output, 4,000, at least 0
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain k
     - half that clock's period, no functional use
     - 4,000, at least 0
   * - ``scan_en``
     - every clock
     - static 0
     - input, at most 4,000, at least 0
   * - resets
     - the clock each is released on
     - wire delay within one period of that clock, no hold
     - input, at most 4,000, at least 0
   * - ``scan_mode``
     - none
     - static 0
     - static 1

An output budget is the part of the period left to the chip after the pin: the block has the output at its pin that long before the next clock edge at its port registers.

Timing models
~~~~~~~~~~~~~

Load the model of the mode and corner that you time, and time it with propagated clocks. With an ideal clock, OpenSTA takes the block's clock latency out of every clocked arc, so the outputs appear early by that latency. Each model relates the lane outputs to ``cpri_clk_10`` or ``cpri_clk_7``, since a model arc can only start at a port and the lane clocks are made inside. ``scan_mode`` has no arc in any mode, and ``scan_en`` none in the functional modes, since the constraints hold them by case analysis.

The models hold no on-chip variation, because the block's 5% derates are set aside while a model is written. Apply the chip's own derates to the block's arcs as to any cell. Clock uncertainty is not in the arcs either, so the chip's own uncertainty applies. With the sign-off derates, handoff-8's timing of the block meets setup and hold in every mode and corner, at worst +19.89 ps setup at SS and +3.69 ps hold at SS (+3.01 ps at FF). signoff-full-10 reads the same database with the input drivers in place and finds +19.9 ps setup at SS in ``func_opt10`` and ``func_opt7``, and +3.7 ps hold at SS and +3.0 ps at FF, worst from a ``scan_in`` port into the first flop of its chain. Release 1.1's route-11 read +17.6 ps setup at SS and +8.6 ps hold at FF. signoff-full-10 finds no pin over the 0.32 ns slew limit, and at TT no register clock pin over sign-off's 60 ps, the worst at 53.9 ps (route-11: 46.9 ps).

Software
--------

Option switch
~~~~~~~~~~~~~

Both lanes always run the same option, and software changes it with one register write. The sequence is:

1. Disable every context whose container passes the IQ block of the new option (180 samples at option 10, 60 at option 7), and set its ``CTX_CONTAINER`` for the new option.
2. Read ``CONTROL`` and write it back with ``OPTION`` changed, so that the servo and PLL enables stay as they are. Write ``SYNC_ARM`` as 0 unless you mean to arm frame sync.
3. Poll ``STATUS`` until ``SWITCH_BUSY`` is 0 and ``OPTION_ACTIVE`` shows the new option.
4. Enable the contexts of step 1 again. The interface specification (Meldorf-IWF interface, section Contexts) gives what an enable restarts.

Both lanes stop at the end of the current basic frame, and the last frame before a switch can end early at the lane ports. Samples whose positions pass while the lanes are stopped are not sent. A write that the core takes within two core cycles of the end of a basic frame may reach the framers only in the next frame, so both lanes send one more frame in the old option and restart one frame later. Runs switch-3 and switch-4 showed this at FF on the netlists of route-8 and route-9, and the interface specification's switch sequence (Meldorf-IWF interface, section Option switch) allows it. A switch waits while either lane reset is held, and a write to ``CONTROL.OPTION`` during a switch is taken when the switch ends. After a core reset the block starts at option 10.

Frequency word loop
~~~~~~~~~~~~~~~~~~~

The block steers the CPRI PLL so that the lane clocks stay locked to its frame timer, which the servo trims to the sender's time. With ``CONTROL.PLL_ENABLE`` 1, the block samples lane 0's egress FIFO fill at every basic frame start and drives ``pll_freq_word`` from a PI loop on the fill. The first sample after lane 0 starts sending becomes the loop's target. A larger word must raise the PLL's frequency. The loop holds its word while lane 0 is not sending. With ``PLL_ENABLE`` 0 the word is ``PLL_NOMINAL`` (0x80000000 after reset).

Connect ``pll_freq_word`` to the PLL's frequency control, so that both CPRI clocks move together. The word changes at most once a basic frame, and ``pll_freq_update`` pulses for one ``core_clk`` cycle in the cycle after each change, so a PLL in another clock domain can take the word on a synchronized copy of that pulse. The loop's gains (``PLL_GAINS``) are set by software to suit the PLL's gain in hertz per step of the word, which the block does not know.

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Software written for release 1.1 sees these differences:

.. list-table::
   :header-rows: 1

   * - Register or behaviour
     - Release 1.1
     - Release 1.3
   * - ``ID`` bits 15:8
     - version 1
     - version 2
   * - ``SERVO_GAINS`` bits 26:24
     - read 0, writes ignored
     - ``RESEED_SHIFT``, reset value 3, so that 8 rejected samples in a row re-seed the servo; a whole-word write of a release 1.1 value sets 0, which turns the re-seed off
   * - 0x084
     - no register (``csr_err``)
     - ``SERVO_RESEEDS``, a counter
   * - delay measurement messages with action type 1 (Request with Follow_Up)
     - give a delay sample from their own time stamp
     - give no sample; only action type 0 (Request) does
   * - delay messages from both ports at once
     - can be lost or mixed
     - each gives its own sample

Test
----

In test mode ``scan_mode`` is held at 1 for the whole test. Each lane mux then passes ``cpri_clk_10`` through its test path, so no scan flop can stop or switch a lane clock, and every reset synchronizer and clock-crossing synchronizer is bypassed by its input. ``scan_en`` selects shift. Shift runs at 100 MHz on every clock port. Each of the 32 chains (17,272 scan flops in route-13) stays inside one clock domain, so it needs no lockup latch, and its ``scan_in`` and ``scan_out`` count from that domain's clock. The scan flop has only an inverted output, so a chain inverts each bit once for every flop and inverter on it. The reset synchronizers' flops are not on any chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in route-13
   * - 0 to 22
     - ``core_clk``
     - 609 or 610 each
   * - 23, 24
     - ``eth_rx_clk0``
     - 741 and 742
   * - 25, 26
     - ``eth_rx_clk1``
     - 741 and 742
   * - 27
     - ``cfg_clk``
     - 85
   * - 28, 29
     - ``lane_clk0``, ``lane_clk1`` (``cpri_clk_10`` in test)
     - 102 each
   * - 30
     - ``cpri_clk_10``
     - 4
   * - 31
     - ``cpri_clk_7``
     - 4

In operation, tie ``scan_mode`` and ``scan_en`` to 0, and leave ``scan_in`` at any static value.

Open items
----------

signoff-full-10, the sign-off run of ``make signoff`` on route-14, gave SIGNOFF PASS with 28 checks passed: lock, size, structure, design, crossings, equiv, grid, lvs, placement, macros, rtl, coverage, electrical, parasitics, corners, slack, bench, drc, power, mutants, routing, ir, exceptions, clocks, constrained, sdc, gatesim and goals. Frozen, antenna, rebuilt, levels, faults and record did not apply (record wrote its figures). The kit has no antenna rules and no LVS deck, so neither antenna nor a full LVS has been checked. The ``--release`` run has not been made on route-14, so release 1.1 stays the declared release. The project's own checks on route-14 (own-14) met every floorplan, scan, cell, clock and gate bound target.

What is not signed off: one requirement is not met on route-14, the rule, in the requirements and in the interface specification after them (Meldorf-IWF interface, section Option switch), that no lane clock pulse be shorter than half a period of ``cpri_clk_10``, 1.3563 ns. Releases 1.0 and 1.1 went out from route-9 and route-11 with that rule as their one listed miss: it stands in the sign-off list of open items as the own row ``switch_sim_pulse``, and ``make switch-sim`` fails on it. The sign-off command's own checks do not judge it. The table gives route-14's state from the switchover simulation of ``make signoff`` (signoff-full-10). The shortfall is the lane clock path's steady duty-cycle distortion, read stage by stage in runs trace-1 and trace-3 (design plan, Lane clock mux).

.. list-table::
   :header-rows: 1

   * - Check
     - State on route-14
     - What it means for the chip
   * - switchover simulation, lane clock pulse width
     - missed, listed. The plain 1.3563 ns rule is missed on every lane clock pin by the steady duty-cycle distortion of the lane clock path: shortest phase 1.3473 ns at SS, at the lane 1 mux output, and 1.3463 ns at FF, at the lane 1 flops, in signoff-full-10's simulation, before any switch (route-11 the same in switch-6). Every switch in that simulation restarts on the frame that the interface specification gives, at SS and FF, with no data error, and no switch shortens a phase further
     - none at the ports: the lane outputs are timed from the lane clocks as built, and the cells' minimum pulse widths are met in signoff-full-6. The lane clocks stay inside the block; the PCS lanes are clocked from the PLL outputs (see Clocks)
