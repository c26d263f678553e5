# Meldorf-IWF

Meldorf-IWF is the eCPRI-to-CPRI interworking block of a fronthaul gateway. It receives time-domain IQ in eCPRI messages from two 25GbE receive MACs, holds it in a pool of eight 256x128 SRAMs, and plays it out at each antenna-carrier's air time on two CPRI lanes at option 10 or option 7. A servo trims the block's frame timer to the sender's time, and a second loop steers the PLL that makes the CPRI clocks. The block is one flat hard macro, `meldorf_iwf`, in ASAP7 on a 1105.92 MHz core clock, with three timing modes (`func_opt10`, `func_opt7`, `scan_shift`) on one layout and `NUM_CONTEXTS` = 8.

![Routed layout of route-9: cells coloured by unit, macros grey, kept M7 stripes light](runs/layout_route9.png)

## Status

- **Release 1.0**, at commit 6228d12, from the layout of run route-9 (one uninterrupted `make signoff` from an empty build folder). Every flow stage's content hash at 6228d12 equals route-9's, so `make gds` at that commit rebuilds nothing (runs/release.rst).
- **Sign-off command:** `signoff run --release` on route-9 at 6228d12 gives **SIGNOFF PASS**, 29 checks passed, the recorded figures compared (run release-1, runs/release.rst).
- **Own checks:** 4 of 4 pass on route-9 (own-9); the scan shift and four-state reset simulations of the final netlist pass; every own check fails as it should on its broken input (fails-9, after the M7 break was strengthened).
- **One listed miss:** the requirements' rule that no lane clock phase be shorter than half the option-10 period, 1.3563 ns. route-9's shortest phase is 1.3233 ns at SS and 1.3473 ns at FF at the lane flops (switch-4), from the lane clock path's steady duty-cycle distortion, 33.0 ps at SS. No switch shortens a phase further, and 24 of 24 switches restart on their frame with the expected data. The miss stands in `signoff/pending` as the own row `switch_sim_pulse`, and `make switch-sim`, so `make signoff`, exits non-zero on it.

- **Next revision, not released:** the release 1.1 candidate, run route-10 (M8 straps on a 10.8 um pitch, the `core_clk` tree's buffers in SLVT, and inverter pairs with sized cells on the lane clock paths), ends SIGNOFF FAIL on clock slew at TT, 61 ps against 60 ps on 3 register clock pins. It did reduce the lane clock distortion to 10.0 ps (shortest phase 1.3463 ns at SS and FF) and the `core_clk` insertion to 321.7 ps, the latter at 77.6 ps of skew (runs/route10.rst). Its scripts are in `flow/` but not wired into the stages, so main still builds release 1.0.

Figures below are from route-9's runs at 89c8d81 unless the row names another run; each run is described in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function: IQ words per basic frame at option 10 | 90 | 90.00, every bench run passes (19 of 19 items) | signoff-full-4, release-1 |
| Gate opening to egress FIFO | at most 7 core cycles | asserted on every gate event of each workload run | own-9 (own-gate-bound) |
| Line and branch coverage | 90% each | 99.5% lines, 99.1% branches | signoff-full-4 |
| Mutants killed | 26 of 30 all, 14 of 20 control | 26 of 30, 17 of 20 | signoff-full-4 |
| Equivalence, structure, crossings, gate-level bench | clean | pass; gate-level bench 22 of 22 items | signoff-full-4, release-1 |
| Setup, routed and extracted, SS, every mode | met | +17.4 ps | signoff-full-4, release-1 |
| Hold, routed and extracted, FF, every mode | met | +6.8 ps | signoff-full-4, release-1 |
| core_clk skew and insertion, SS | 80 ps, 350 ps | 69.4 ps, 348.3 ps (7.3 ps over the plan's stage budget, traced in trace-1) | own-9, trace-1 |
| Lane clock insertion | 400 ps | 286.5 ps | own-9 |
| Placed cells | 83,000 within ±10% (corrected from about 50,000) | 79,525 without taps, fill and decap (-4.2%) | own-9 |
| Utilization at the floorplan, outline | 52%, 1.4:1 | 51.5%, core 241.54 x 172.53 um, die 43,480.7 um2 | own-9 |
| M7 tracks kept free | one third | 1,264 of 3,774 (33.5%) | own-9 |
| SLVT share | at most 32% | 1.25% | own-9 |
| Scan chains | one clock each, at most 1,000 flops | 32 chains, at most 742 flops, 16,633 of 16,633 flops; shift simulation passes | own-9, scan-sim on route-9 |
| Detailed route, DRC, LVS | clean | 0 router violations; drc and lvs pass (the kit has no LVS deck and no antenna rules) | route-9, signoff-full-4 |
| Static IR drop | 3% a rail | 1.82% VDD, 1.78% VSS with the feed points on the block's rows (3.24 to 3.65% with them moved, ir-exp-2) | signoff-full-4 |
| Max slew | 0.32 ns | 0.2955 ns worst | signoff-full-4 |
| Power on the workload | reported | 40.98 mW (24.85 mW in the SRAMs, 1.13 mW leakage) | signoff-full-4 |
| Option switchover, final netlist with its delays | no lane clock phase under 1.3563 ns; restart on the frame boundary; no word lost | **missed**: 1.3233 ns SS, 1.3473 ns FF in steady running; 24 of 24 switches aligned, no data error | switch-4 |
| Hand-off views | read back | 88 of 88 checks | handoff-3 |
| CI (`make ci` on a clean clone) | 30 minutes or less | 6 passed, 0 failed, 18.0 min on an idle machine (ci-16 at 30d8df9) | ci-16 |
| `make signoff` from an empty build folder | about five hours | 3 h 40 min (flow 2 h 36 min on 8 threads) | route-9 |

## Releases

| Version | Commit | Layout run | Sign-off command | Own checks | Listed misses |
|---|---|---|---|---|---|
| 1.0 | 6228d12 | route-9 | release-1: SIGNOFF PASS, 29 passed | 4 of 4 pass | switchover pulse rule (1.3233 ns against 1.3563 ns) |

## Building

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Link `build/` to a cache folder to keep results across checkouts; a stage reruns when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, unit test, mutants, coverage, the flow through placement with the floorplan, scan and constraint checks, and `signoff run --early`; ends with `N passed, N failed` |
| `make gds` | synthesis to the routed, repaired and filled layout and its GDS (about 2 h 40 min on 8 threads) |
| `make signoff` | `make gds`, `signoff run --record`, the own checks and the netlist simulations `scan-sim`, `xprop-sim` and `switch-sim`; every check runs, and the target fails if any did |
| `make own-checks` | the targets that `signoff` does not measure; `make own-checks-fails` shows each failing on a broken input |
| `make switch-sim` | the option switchover simulation of the routed netlist at SS and FF; `switch-sim-fails` shows it failing on a broken copy |
| `make trace-clock` | a clock's path read stage by stage, with the rise-fall spread at every sink (a reading, not a check) |
| `make handoff` | the views for chip integration in `build/handoff/`, read back |
| `make ir-sweep` | sign-off's ir check with the feed points moved up the straps, for copies placed off the block's feed rows; `ir-sweep-fails` shows it failing |
| `make pictures` | the layout picture and the congestion map in `runs/` |

## Documents

- `doc/plan.rst`: the design plan (floorplan, clocks, power, units, budgets).
- `doc/interface.rst`: ports, frame formats and registers.
- `doc/integration.rst`: placing, feeding, timing and testing the block on a chip; what is not signed off.
- `doc/design_review.rst`: review findings and the tests or runs that answer them.
- `runs/`: the run table (`runs/README.rst`) and a record of each run, the congestion map among them.
- `signoff/`: the sign-off configuration, the locked limits and the list of open items.
