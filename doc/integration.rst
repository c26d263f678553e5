Meldorf-IWF integration
=======================

Meldorf-IWF is delivered as a hard block of 245.862 x 176.850 um in ASAP7. It routes its signals on M1 to M7, leaves one third of the M7 tracks open for the chip in eight vertical stripes, and brings its supplies out on M9. Its ports, frame formats and registers are defined in the interface specification (Meldorf-IWF interface), and how it is built in the design plan (Meldorf-IWF design plan). This guide gives what you need to place twelve copies on a chip, feed their clocks, resets and supplies, time them, drive them from software and test them.

The measured figures below come from the routed block of run route-5 and from the runs named with each figure. Run handoff-1 wrote the views from the route-5 database.

Views
-----

``make handoff`` writes the views into ``build/handoff/``, from the routed, filled database of the flow's ``gds`` stage. ``manifest.tsv`` lists every file with its size, SHA-256, run and commit, and ``reports/check.txt`` holds the read-back of the abstract in OpenROAD and of every model in OpenSTA.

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

Signal pins sit on three edges, on M4 at the west and east edges and on M5 at the north edge. The south edge has no pins, because the eight SRAMs sit along it. Each reset is placed next to its clock. The positions are those of the abstract in handoff-1, measured from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Ports
     - Position (um)
   * - west, M4
     - ``eth_rx_clk0``, ``rst_eth0_n``, ``eth_rx_clk1``, ``rst_eth1_n``
     - y 158.1 to 158.8
   * - west, M4
     - ``eth0_rx_*``, ``eth1_rx_*``
     - y 159.9 to 173.9
   * - east, M4
     - ``cpri1_tx_*``
     - y 119.0 to 148.9
   * - east, M4
     - ``cpri_clk_7``, ``rst_lane1_n``, ``cpri_clk_10``, ``rst_lane0_n``
     - y 155.1 to 158.2
   * - east, M4
     - ``cpri0_tx_*``
     - y 154.6 to 168.0
   * - north, M5
     - ``scan_in``, ``scan_en``, ``scan_mode``
     - x 37.7 to 40.9
   * - north, M5
     - ``cfg_clk``, ``rst_cfg_n``, ``csr_*``
     - x 79.1 to 104.5
   * - north, M5
     - ``tu_frame_sync``, ``core_clk``, ``rst_core_n``
     - x 125.7 to 125.9
   * - north, M5
     - ``pll_freq_word``, ``pll_freq_update``
     - x 126.0 to 133.3
   * - north, M5
     - ``scan_out``
     - x 205.0 to 207.9
   * - M9
     - ``VDD``, ``VSS``
     - see Power

The block's width and height are not multiples of the track pitches, so a mirrored or rotated copy puts its pins and stripes off the chip's tracks unless its placement allows for that. The views were checked in the R0 orientation only.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Eight vertical stripes of M7, each 158 tracks (10.112 um) wide and running the full height of the block, are kept free for the chip's buses. The block routes nothing in them, and its own M7 straps lie between them. The abstract leaves them open, and the read-back checks that no M7 obstruction of the abstract enters a stripe.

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

The supply pins are the block's M9 straps, eight pairs of 1.6 um with 0.4 um between ``VSS`` and ``VDD``, on a 32.4 um pitch. They run from y 2.151 to y 174.699. M8 carries the same pairs horizontally on the same pitch, and M7 has one pair of 0.544 um straps in each gap between the kept stripes. Below that the grid has M5 and M6 straps on a 10.8 um pitch and M1 and M2 rails, and M5 straps cross the SRAMs down to their M4 supply pins.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps, left edge x (um)
   * - ``VSS``
     - 5.36, 37.76, 70.16, 102.56, 134.96, 167.36, 199.76, 232.16
   * - ``VDD``
     - 7.36, 39.76, 72.16, 104.56, 136.96, 169.36, 201.76, 234.16

Connect the chip's supply to every M9 strap. The static IR limit is 3% of the supply on each rail, 18.9 mV at the slow corner's 0.63 V, and the block's drop counts against the share of it that the chip gives the block. Sign-off feeds the grid at points 32.4 um apart along each M9 strap, starting 16.2 um from the strap's end, 40 points on each net, as bumps above the straps would; the points are listed in signoff/power_sources.toml. It counts about 3 mW for each SRAM at the core clock, which the clock-pin energy of the SRAM's Liberty view gives, so the block draws about 39 mW on the workload and each point carries 1.4 mA on average and about 2.2 mA over the SRAM row. A feed pattern that is sparser than this, or a supply that arrives with drop already taken, adds to the block's own drop.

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

The models carry each clock's insertion delay inside the block as their clock tree path arcs, from the earliest to the latest register. Build the chip's clock trees to the block's clock pins so that these latencies are allowed for. The figures are the models' rising-edge arcs in handoff-1, which carry no on-chip variation (see Timing models).

.. list-table::
   :header-rows: 1

   * - Clock port
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 287 to 404
     - 215 to 299
     - 173 to 240
   * - ``eth_rx_clk0``
     - 167 to 214
     - 126 to 160
     - 102 to 129
   * - ``eth_rx_clk1``
     - 192 to 243
     - 142 to 182
     - 114 to 147
   * - ``cfg_clk``
     - 112 to 136
     - 84 to 102
     - 69 to 82
   * - ``cpri_clk_10``, with the lanes on it (``func_opt10``)
     - 108 to 273
     - 84 to 208
     - 71 to 170
   * - ``cpri_clk_7``, with the lanes on it (``func_opt7``)
     - 107 to 265
     - 84 to 202
     - 70 to 166

The first four are the same in every mode. The CPRI clock that does not carry the lanes reaches only its enable stages, at 107 to 111 ps at SS. In ``scan_shift`` the lanes run on ``cpri_clk_10`` through the test path, at 108 to 212 ps at SS.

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

Every port budget counts from the mean clock arrival at the block's port registers, and not from the clock pin. An input budget of 1,150 ps therefore means that the data may arrive at the pin up to 1,150 ps after its clock edge has reached the block's registers on the average. The models turn this into arcs from the clock pin. The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output, so drive each input at least that strongly and load each output with no more.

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

The models hold no on-chip variation: the block's 5% derates are set aside while a model is written. Apply the chip's own derates to the block's arcs as to any cell. In handoff-1 the ``pll_freq_update`` arc at TT with 10 fF read 345.5 ps in the model and 346.1 ps in the block without derates, against 363.4 ps with them. Clock uncertainty is not in the arcs either, so the chip's own uncertainty applies.

Software
--------

Option switch
~~~~~~~~~~~~~

Both lanes always run the same option, and software changes it with one register write. The sequence is:

1. Disable every context whose container passes the IQ block of the new option (180 samples at option 10, 60 at option 7), and set its ``CTX_CONTAINER`` for the new option.
2. Read ``CONTROL`` and write it back with ``OPTION`` changed, so that the servo and PLL enables stay as they are. Write ``SYNC_ARM`` as 0 unless you mean to arm frame sync.
3. Poll ``STATUS`` until ``SWITCH_BUSY`` is 0 and ``OPTION_ACTIVE`` shows the new option.
4. Enable the contexts of step 1 again. The interface specification (Meldorf-IWF interface, section Contexts) gives what an enable restarts.

Both lanes stop at the end of the current basic frame, and the last frame before a switch can end early at the lane ports. Samples whose positions pass while the lanes are stopped are not sent. A switch waits while either lane reset is held, and a write to ``CONTROL.OPTION`` during a switch is taken when the switch ends. After a core reset the block starts at option 10.

Frequency word loop
~~~~~~~~~~~~~~~~~~~

The block steers the CPRI PLL so that the lane clocks stay locked to its frame timer, which the servo trims to the sender's time. With ``CONTROL.PLL_ENABLE`` 1, the block samples lane 0's egress FIFO fill at every basic frame start and drives ``pll_freq_word`` from a PI loop on the fill. The first sample after lane 0 starts sending becomes the loop's target. A larger word must raise the PLL's frequency. The loop holds its word while lane 0 is not sending. With ``PLL_ENABLE`` 0 the word is ``PLL_NOMINAL`` (0x80000000 after reset).

Connect ``pll_freq_word`` to the PLL's frequency control, so that both CPRI clocks move together. The word changes at most once a basic frame, and ``pll_freq_update`` pulses for one ``core_clk`` cycle in the cycle after each change, so a PLL in another clock domain can take the word on a synchronized copy of that pulse. The loop's gains (``PLL_GAINS``) are set by software to suit the PLL's gain in hertz per step of the word, which the block does not know.

Test
----

In test mode ``scan_mode`` is held at 1 for the whole test. Each lane mux then passes ``cpri_clk_10`` through its test path, so no scan flop can stop or switch a lane clock, and every reset synchronizer and clock-crossing synchronizer is bypassed by its input. ``scan_en`` selects shift. Shift runs at 100 MHz on every clock port. Each of the 32 chains stays inside one clock domain, so it needs no lockup latch, and its ``scan_in`` and ``scan_out`` count from that domain's clock. The scan flop has only an inverted output, so a chain inverts each bit once for every flop and inverter on it. The reset synchronizers' flops are not on any chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in route-5
   * - 0 to 22
     - ``core_clk``
     - 579 or 580 each
   * - 23, 24
     - ``eth_rx_clk0``
     - 740, 741
   * - 25, 26
     - ``eth_rx_clk1``
     - 740, 741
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

The block is not signed off. Sign-off of route-5 (run signoff-full-2) ended SIGNOFF OPEN with five checks open, each on the pending list with its figure from run signoff-full-1. The closure work is still running, so this section stands as the pending list did at handoff-1, and must be updated with the final run's name.

.. list-table::
   :header-rows: 1

   * - Check
     - Open item in signoff-full-1
     - What it means for the chip
   * - slack
     - setup -5.3 ps at SS in both functional modes (11 endpoints, -32.5 ps in all); hold -2.2 ps at FF in every mode on the path from ``scan_in[14]``
     - the setup misses lie between registers inside; the hold miss is in the ``scan_in[14]`` hold arc of the models
   * - clocks
     - ``core_clk`` port skew at SS 50.9 ps against 45.2 ps, 3 of 78 port registers over; the ``core_clk`` tree reaches 440.4 ps at SS
     - the budgets of those ports are off by up to that skew; the models carry the real arcs
   * - electrical
     - slew over 0.32 ns on 41 pins at SS, worst 0.384 ns
     - inside the block, on buffer manager nets and the scan enable's branches
   * - ir
     - static drop 5.99% on ``VDD`` and 5.80% on ``VSS`` at the macros, against 3%; that run counted a further 3 mW for each SRAM, about 6 mW each
     - the grid over the SRAM row needs strengthening, which can change the power section
   * - rtl
     - 5,748 of 15,890 registers not paired with the RTL by name; equivalence with the synthesized netlist passes
     - none, since the check fails on register names and the logic is proved equal
