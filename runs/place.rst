Placement at eight contexts
===========================

Run place-2 took the full RTL at eight contexts from synthesis through the designed floorplan, the power grid, scan replacement, timing-driven global placement, scan stitching, detailed placement and repair (``make check``, 8 threads). Repair ran with the three modes loaded as scenes and the flow's SDCs, which leave ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core / die
     - 240.03 x 171.45 um / 244.35 x 175.77 um
   * - utilization at the floorplan / after repair
     - 52.0% / 55.3%
   * - placed cells (with taps and end caps)
     - 78,791
   * - threshold mix
     - 38,000 LVT, 40,791 RVT, 0 SLVT
   * - scan chains
     - 23 on core_clk of 578 to 579 flops, 2 each on the Ethernet clocks of 740 and 741, and 85, 102, 102, 4 and 4 flops on the other domains
   * - M7 kept free
     - 1,248 of 3,750 tracks (33.3%) in 8 stripes

Setup slack at the slow corner with ideal clocks, option-10 mode:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup slack (ps)
   * - core_clk
     - +20.5
   * - eth_rx_clk0, eth_rx_clk1
     - +1,229, +1,228
   * - cfg_clk
     - +5,027
   * - cpri_clk_10, cpri_clk_7
     - +2,392, +2,373
   * - lane_clk0, lane_clk1
     - +1,204, +1,204
   * - crossing bounds
     - +339

The worst core_clk path ends at a committed flag of the scheduler (``u_scheduler.g_ctx[7].committed_q[30]_reg``), through the commit decision. Hold is not repaired before the clock tree, so no hold figure is given.

Run place-3 repeated the flow at commit 31c8612, after the counting fixes in the classifier and the placement drop rule (73,793 cells at synthesis). It placed 79,577 cells (38,689 LVT, 40,871 RVT, 17 SLVT) at 55% in a core of 241.16 x 172.26 um (1.400:1, 52.0% at the floorplan), with core_clk at +12.3 ps, eth_rx_clk0 and eth_rx_clk1 at +1,232 and +1,238 ps, cfg_clk at +5,030 ps, cpri_clk_10 and cpri_clk_7 at +2,379 and +2,369 ps, and the crossing bounds at +386 ps. No path of any mode violated setup. The worst core_clk path again ends at a committed flag of the scheduler. Its constraint check first missed 32 scan-in pins that the functional modes false-pathed without a budget; the scan ports now take half of their chain clock's period in the functional modes and 4 ns in scan shift, and the check is clean on its database.

A trial that removed the synthesis buffers before the floorplan (run place-rb) gave 80,365 cells and the same core_clk slack (+20.3 ps), because placement repair and the port buffers put back more than were taken out, so the flow keeps them.

Not run yet: clock tree synthesis, hold repair, routing, extraction and everything that needs them.
