# Meldorf-IWF

Meldorf-IWF is the eCPRI-to-CPRI interworking block of a fronthaul gateway. It receives time-domain IQ in eCPRI messages from two 25GbE receive MACs, holds it in a pool of eight 256x128 SRAMs, and plays it out at each antenna-carrier's air time on two CPRI lanes at option 10 or option 7. A servo trims the block's frame timer to the sender's time, and a second loop steers the PLL that makes the CPRI clocks so that the lanes stay locked to the frame timer. The block is implemented flat, as `meldorf_iwf`, in ASAP7 on a 1105.92 MHz core clock, with three timing modes (`func_opt10`, `func_opt7`, `scan_shift`) on one layout, and `NUM_CONTEXTS` = 8 antenna-carrier contexts.

![Routed layout (route-9, final database): cells coloured by unit as the legend names them, macros grey, kept M7 stripes light](runs/layout_route9.png)

**Status: SIGNOFF PASS on route-9; no release declared.** route-9 is one uninterrupted `make signoff` on a clean clone with `build/` linked to an empty cache folder: synthesis to GDS in 2 h 36 min on 8 threads, then the full sign-off run, the own checks and the netlist simulations. Its sign-off run, signoff-full-4 at 89c8d81, gives **SIGNOFF PASS** with 28 checks passed and nothing open (`signoff/pending` is empty), the lock compared. Against route-8 the flow changed in two settings: the M8 supply straps run on the rows of feed points, which took the static drop from 3.29% to 1.82%, and each clock port drives its tree through an SLVT BUFx16f, which brought `core_clk` insertion at SS to 348.3 ps against 350 ps. Every own check passes. The scan shift and four-state reset simulations of the final netlist pass. `make switch-sim` runs every switch to the frame that the interface specification gives, with the expected data, at SS and FF (24 of 24), but it fails, so `make signoff` exits non-zero: the requirements' plain rule that no lane clock phase be shorter than half the option-10 period (1.356 ns) is missed by the steady duty-cycle distortion of the lane clock path, 1.3233 ns at SS and 1.3473 ns at FF before any switch is made. No buffered clock tree with unequal rise and fall delays can meet that rule as written, so it needs an allowance for duty-cycle distortion or to be stated at the clock source; release 1.0 waits on that. The release bars themselves pass on route-9 (release-check-1, `signoff run --release`: SIGNOFF PASS, 29 passed, the recorded figures compared), but no release is declared. One routed database, route-9's `final.odb`, was timed in all three modes at SS, TT and FF by sign-off and by the hand-off views, and no stage of the flow repairs or changes one mode alone: setup repair loads all three modes at once, and hold repair takes the three modes in turn on the same database (runs/route.rst, runs/eco.rst). The README's figures below come from route-9 unless a row names another run. The RTL is frozen (see below).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| IQ words per basic frame, both lanes, option 10 | 90 | 90.00 (90 to 90) | bench `workload_opt10` in signoff-full-4, 89c8d81 (runs/signoff.rst) |
| Bench runs passing on the RTL | all | every run passes (bench 19 of 19 items) | signoff-full-4, 89c8d81 |
| Gate opening to egress FIFO | at most 7 core cycles | asserted by the framer on every gate event in each workload run, all runs pass | own-gate-bound on the bench runs of signoff-full-4, 89c8d81 (runs/own_checks.rst) |
| Line and branch coverage | 90% each | 99.5% lines, 99.1% branches, four exclusions with reasons | signoff-full-4, 89c8d81 (runs/coverage.rst) |
| Mutants | 26 of 30 all, 14 of 20 control | 26 of 30 all (86.7%), 17 of 20 control (85%) | signoff-full-4, 89c8d81 (runs/mutants.rst) |
| Equivalence, structure, crossings, size | clean | pass on the final netlist | signoff-full-4 on route-9, 89c8d81 (runs/signoff.rst) |
| Gate-level bench, RTL against netlist | clean | gate-level bench 22 of 22 items on the synthesized and the final netlist; the final netlist matches the RTL (rtl passes) | signoff-full-4 on route-9, 89c8d81 (runs/signoff.rst) |
| core_clk setup after placement, SS, 5% OCV | -45 ps or better | +12.3 ps | place-3, 31c8612 |
| Setup after the tree and global route, SS, all modes | met | +10.6 ps worst, estimated parasitics | route-9, 376517d (runs/route.rst) |
| Setup, routed and extracted, SS | met | +17.4 ps in `func_opt10` and `func_opt7`, +1,061.1 ps output setup in `scan_shift`; +176.4 ps at TT | signoff-full-4 on route-9, 89c8d81 |
| Hold, routed and extracted, FF | met | +6.8 ps in every mode (+19.9 ps at SS, +16.5 ps at TT) | signoff-full-4 on route-9, 89c8d81 |
| Hold after repair, FF, all modes | met with 8 ps uncertainty | +12.3 to +15.0 ps after hold repair, -10.4 ps after global route (estimated), +8.0 ps after the ECO's repair; 38 hold buffers in the ECO | route-9, 376517d (runs/route.rst, runs/eco.rst) |
| Skew, insertion | 80 ps, 350 ps (400 ps lane clocks), every mode and corner | core_clk at SS: skew 69.4 ps, insertion 348.3 ps; at FF 50.9 ps and 223.1 ps; lane clocks 286.5 ps at SS; every clock met; extracted wires; sign-off's clocks check passes (port skew 28.7 ps against 45.2 ps) | own-clocks and signoff-full-4 on route-9, 89c8d81 (runs/own_checks.rst) |
| Placed cells | 83,000 within ±10%, corrected from the first estimate of about 50,000 | 79,525 without taps, fill and decap (-4.2%), at the lowest context count | own-cells on route-9, 89c8d81 |
| Utilization at the floorplan, outline | 52%, 1.4:1 | 51.5%, 241.54 x 172.53 um core, 1.400:1, die 43,480.7 um2 (goal met) | own-floorplan on route-9, 89c8d81; goals in signoff-full-4 |
| M7 tracks kept free | one third | 1,264 of 3,774 (33.5%), routed | own-floorplan on route-9, 89c8d81 |
| SLVT share of cells | at most 32% | 1.25% (995 cells), routed | own-cells on route-9, 89c8d81 |
| Scan chains | one domain each, at most 1,000 flops | 32 chains on one clock each, at most 742 flops (the Ethernet chains), 16,633 of 16,633 scan flops on a chain; the shift simulation of the final netlist passes (102,119 bits) | own-floorplan and scan-sim on route-9, 89c8d81 (runs/own_checks.rst, runs/netlist_sim.rst) |
| Global route | no overflow | no overflow, 23.91% of the resources in demand | route-9, 376517d (runs/route.rst) |
| Constraints, early sign-off | clean | `signoff run --early`: sdc, constrained, exceptions and taps pass in every mode | ci-14, 2030316 (runs/ci.rst) |
| CI (`make ci` by `.ci/run` on a clean clone) | 30 minutes or less | 6 passed, 0 failed in 17.0 min with the machine otherwise idle | ci-14, 2030316 (runs/ci.rst) |
| Detailed route, DRC, LVS | clean | 0 router violations after the detailed route (51 min) and after the ECO's reroute (52 min); drc and lvs pass (the kit has no LVS deck and no antenna rules) | route-9 and signoff-full-4, 89c8d81 |
| Static IR drop | 3% per rail, 3 mW per SRAM | 1.82% on VDD and 1.78% on VSS (route-8: 3.29% and 3.11%), worst at a `core_clk` buffer just north of the macro row; copies must be placed with their feed rows under the bumps (integration guide) | signoff-full-4 on route-9, 89c8d81 (runs/signoff.rst) |
| Max slew | 0.32 ns | no pin over the limit at SS, TT or FF, worst 0.2955 ns (electrical passes); no slew swap needed | signoff-full-4 on route-9, 89c8d81 (runs/eco.rst) |
| Power on the workload | reported | 40.98 mW, 24.85 mW of it in the eight SRAMs (3.1 mW each from their Liberty view), 6.84 mW in the clock network, 1.13 mW leakage | signoff-full-4 on route-9, 89c8d81 |
| Switchover simulation of the final netlist | no lane clock phase under 1.356 ns; first frame after each switch on its boundary; no word lost | 24 of 24 switches restart on the expected frame with the expected data; shortest phase 1.3233 ns at SS and 1.3473 ns at FF in steady running (plain rule missed), no switch shortens a phase further | switch-4 on route-9, 89c8d81 (runs/switchover.rst) |
| Hand-off views | read back | 88 of 88 read-back checks | handoff-3 on route-9, 89c8d81 (runs/handoff.rst) |
| `make signoff` from an empty build folder | about five hours | one uninterrupted run: 2 h 36 min of flow stages, 35 min of sign-off run, 5 min of own checks, 17 min of netlist simulations, 3 h 40 min in all | route-9, 376517d (runs/route.rst) |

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
