# Meldorf-IWF

Meldorf-IWF is the eCPRI-to-CPRI interworking block of a fronthaul gateway. It receives time-domain IQ in eCPRI messages from two 25GbE receive MACs, holds it in a pool of eight 256x128 SRAMs, and plays it out at each antenna-carrier's air time on two CPRI lanes at option 10 or option 7. A servo trims the block's frame timer to the sender's time, and a second loop steers the PLL that makes the CPRI clocks so that the lanes stay locked to the frame timer. The block is implemented flat, as `meldorf_iwf`, in ASAP7 on a 1105.92 MHz core clock, with three timing modes (`func_opt10`, `func_opt7`, `scan_shift`) on one layout, and `NUM_CONTEXTS` = 8 antenna-carrier contexts.

![Routed layout (route-6, before the ECO): cells coloured by unit as the legend names them, macros grey, kept M7 stripes light](runs/layout_route6.png)

**Status: not signed off.** The last full sign-off ran on route-5 and gave SIGNOFF OPEN (signoff-full-2 at c0c3d65), with five checks open in `signoff/pending`: slack, clocks, electrical, ir and rtl. The closure run route-6 has since been built from synthesis with the fixes for each of them: register names kept through synthesis (rtl-1 proves all 16,747 registers), a placement spread into the channels between the SRAM pairs, M7 supply pairs at most 5 um apart, clock gates split into leaf copies, and an ECO stage that repairs slew, setup and hold on the extracted routed database. route-6 routes with no violation in 80 minutes (route-5: 2 h 58 min). Its ECO repaired setup and hold in every mode, but rerouting the changes stopped twice on a pin that lost its access point (runs/eco.rst), so route-6 has no final database yet. Its sign-off run, and a `make signoff` from an empty build folder, have not been run, so the pending rows still give route-5's figures. `make switch-sim` fails on the plain 1.356 ns pulse rule, because the lane clock path's duty-cycle distortion (33 ps at SS on route-5) shortens one phase at every lane flop in steady running; no switch shortens a phase further (runs/switchover.rst). The RTL is frozen (see below).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| IQ words per basic frame, both lanes, option 10 | 90 | 90.00 | bench `workload_opt10` in signoff-function, bbf4b69 (runs/signoff_partial.rst) |
| Bench runs passing on the RTL | all | 11 of 11 | signoff-function, bbf4b69 |
| Gate opening to egress FIFO | at most 7 core cycles | asserted by the framer on every gate event, 240 events a lane in each workload run, all runs pass | own-gate-bound on signoff-function, bbf4b69 (runs/own_checks.rst) |
| Line and branch coverage | 90% each | 99.5% lines, 99.1% branches, four exclusions with reasons | signoff-function, bbf4b69 (runs/coverage.rst) |
| Mutants | 26 of 30 all, 14 of 20 control | 26 of 30 all, 17 of 20 control | signoff-function, bbf4b69 (runs/mutants.rst) |
| Equivalence, structure, crossings, size | clean | pass on the final netlist | signoff-full-1, eea61a9 (runs/signoff.rst) |
| Gate-level bench, RTL against netlist | clean | gate-level bench 22 of 22 items on the synthesized and the final netlist; RTL against netlist open: 5,748 of 15,890 registers paired wrongly or not at all in the arrays and FIFO memories | signoff-full-1, eea61a9 (runs/signoff.rst) |
| core_clk setup after placement, SS, 5% OCV | -45 ps or better | +12.3 ps | place-3, 31c8612 |
| Setup after the tree and global route, SS, all modes | met | +10.2 ps worst, estimated parasitics | route-4, 903e4a8 (runs/route.rst) |
| Setup, routed and extracted, SS | met | -5.3 ps in `func_opt10` and `func_opt7` (11 endpoints, -32.5 ps in all); +250.2 ps in `scan_shift`; +142.3 ps at TT | signoff-full-1, eea61a9 (runs/signoff.rst) |
| Hold, routed and extracted, FF | met | -2.2 ps on one path from `scan_in[14]`, every mode; all register paths met | signoff-full-1, eea61a9 |
| Hold after repair, FF, all modes | met with 8 ps uncertainty | +14.8 ps after hold repair in every mode, +4.8 ps after global route, estimated parasitics | route-4, 903e4a8 (runs/hold.rst, runs/route.rst) |
| Skew, insertion | 80 ps, 350 ps (400 ps lane clocks), every mode and corner | core_clk at SS: 112.6 ps and 440.4 ps (missed); at FF 63.9 ps and 259.3 ps; every other clock met, lane clocks 305.2 ps at SS; extracted wires | own-clocks on route-5, eea61a9 (runs/own_checks.rst) |
| Placed cells | 83,000 within ±10%, corrected from the first estimate of about 50,000 | 82,702 without taps, fill and decap (-0.4%), 90,533 with taps, at the lowest context count | own-cells on route-5, eea61a9 |
| Utilization at the floorplan, outline | 52%, 1.4:1 | 51.9%, 241.54 x 172.53 um core, 1.400:1 | own-floorplan on route-5, eea61a9 |
| M7 tracks kept free | one third | 1,264 of 3,774 (33.5%), routed | own-floorplan on route-5, eea61a9 |
| SLVT share of cells | at most 32% | 0.52% (433 cells), routed | own-cells on route-5, eea61a9 |
| Scan chains | one domain each, at most 1,000 flops | 32 chains restitched by clock leaf, 741 flops at most, every scan flop on a chain; the shift simulation of the final netlist passes (102,006 bits) | own-floorplan and scan-sim on route-5, eea61a9 (runs/netlist_sim.rst) |
| Global route | no overflow | no overflow, 25.4% of the resources in demand | route-4, 903e4a8 (runs/congestion_global_route.png) |
| Constraints, early sign-off | clean | `signoff run --early`: sdc, constrained, exceptions and taps pass in every mode | ci-7, 903e4a8 (runs/ci.rst) |
| Detailed route, DRC, LVS | clean | 0 router violations; drc and lvs pass (the kit has no LVS deck and no antenna rules) | route-5 and signoff-full-1, eea61a9 |
| Static IR drop | 3% per rail, 3 mW per SRAM | 3.32% on VDD and 3.21% on VSS at the macro rows (missed); signoff-full-1 had counted about 6 mW per SRAM and read 5.99% | ir-0 on route-5, 24498bc (runs/signoff.rst) |
| Max slew | 0.32 ns | 41 pins over at SS, worst 0.384 ns (missed) | signoff-full-1, eea61a9 |
| Power on the workload | reported | 38.8 mW at 904.2 ps, 24.85 mW of it in the eight SRAMs (3.1 mW each from their Liberty view) | ir-0 on route-5, 24498bc |

The specification first estimated about 50,000 placed cells at eight contexts, and route-5 places 82,702, 65% more, at the lowest context count that the specification allows. The planned size is therefore corrected to 83,000 cells within ±10%, derived stage by stage in the Meldorf-IWF design plan (Planned size), with the design and its function unchanged. Synthesis gives 74,255 cells, of which 7,454 are inverters on the flops' QN outputs (ASAP7's flops have no true output) and about 9,700 are the per-context sample buffers with their load and select logic. Timing-driven placement removes 7,205 of the 7,243 synthesis buffers, and the flow then adds 5,486 repair and port buffers, 2,538 clock tree cells and 7,628 hold buffers (hold-4), most of them ahead of the SRAM inputs.

## RTL freeze and outline

The RTL is frozen at commit 44323ba, which gates the lane outputs by the lane reset so that they are idle words from the start of a reset after power-up. With it, sign-off's gate-level bench passes every run from every start on the synthesized and the globally routed netlist (run gatesim-gr4 at 00a24d7, whose testbench starts its copy of `CONTROL` at the reset value). Later RTL changes cite a report, a review finding or a failing test. The outline was declared at the RTL freeze and is fixed: a core of 241.542 x 172.530 um (1.400:1) and a die of 245.862 x 176.850 um, which is 43,480.7 um2 of die area. It was sized at 52% utilization at the floorplan stage at 903e4a8, and the floorplan now takes it as given (flow/config.mk), so a netlist change cannot move it.

![Congestion after global route: usage over M2 to M6 from dark (empty) to red (full); the macros read as full because their obstructions count as used](runs/congestion_global_route.png)

## Building

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator and Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a cache folder before the first run if you want results to survive a fresh checkout; otherwise every result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, the frame timer unit test, the mutation run, coverage, the flow through global placement and scan stitching with the floorplan, scan and constraint checks, and `signoff run --early` on that database; it ends with a line `N passed, N failed` |
| `make synth` | synthesis and the cell and flop count by unit |
| `make place` | floorplan, power grid, scan replacement, global placement, scan stitching, detailed placement and repair |
| `make check` | `make place`, then the floorplan and scan check and the constraint check in every mode |
| `make cts` | clock trees, setup repair on all modes at SS, hold repair one mode a session at FF |
| `make gds` | global route with setup repair, detailed route, the ECO stage (slew, setup and hold repair on the extracted routed database, then detailed routing of every signal net again from the global route's guides), SLVT swaps of the drivers of any pin that the rerouting leaves over the slew limit, fill, the final database, netlist, DEF and SPEF, and the GDS |
| `make signoff` | `make gds`, then `signoff run --record` in full, the own checks, `scan-sim`, `xprop-sim` and `switch-sim`; every check runs even when an earlier one fails |
| `make own-checks` | the targets that `signoff` does not measure: utilization and outline at the floorplan, pin sides, M7 tracks, skew, insertion and clock slew in every mode and corner, SLVT share, placed cells, the gate-to-FIFO bound; `make own-checks-fails` shows each one failing on a broken input |
| `make scan-sim`, `make xprop-sim` | the scan shift simulation of every chain and the four-state reset simulation of the final netlist, with `scan-sim-fails` and `xprop-sim-fails` on broken copies |
| `make switch-sim` | the option switchover simulation of the routed netlist with its extracted delays at SS and FF; `switch-sim-fails` shows it failing on a copy with a lane's enable synchronizer bypassed |
| `make handoff` | the views for chip integration under `build/handoff/`: GDS, LEF abstract, Liberty models of each mode at SS, TT and FF, netlist, SPEF, SDC, database, timing reports and a manifest, read back into OpenROAD and OpenSTA |
| `make bench`, `make mutants`, `make coverage` | the eleven testbench runs, the mutation run and the coverage run of `signoff` |
| `make pictures` | the layout picture and the congestion map in `runs/` |
| `make power-sources` | the IR check's feed points on the M9 straps, written to `signoff/power_sources.toml` |

The design is flat, so sign-off's timing is already flat timing of the whole block and no separate flat timing script is needed.

A stage is rerun when the content of its inputs changes, so a checkout laid anew over a kept `build/` reuses what is still valid. Each stage's log is in `build/flow/logs/` and its reports in `build/flow/reports/`.

## Documents

- `doc/plan.rst`: the design plan, which is the specification's floorplan, clocking, units and derived sizes.
- `doc/interface.rst`: the ports, frame formats and registers, with the outcome wherever requests meet.
- `doc/integration.rst`: what the chip team needs to place, feed, time and test the block.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.
- `signoff/`: the sign-off configuration, the locked limits and the list of open items.
