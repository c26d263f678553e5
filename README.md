# Meldorf-IWF

Meldorf-IWF is the eCPRI-to-CPRI interworking block of a fronthaul gateway. It receives time-domain IQ in eCPRI messages from two 25GbE receive MACs, holds it in a pool of eight 256x128 SRAMs, and plays it out at each antenna-carrier's air time on two CPRI lanes at option 10 or option 7. A servo trims the block's frame timer to the sender's time, and a second loop steers the PLL that makes the CPRI clocks. The block is one flat hard macro, `meldorf_iwf`, in ASAP7 on a 1105.92 MHz core clock, with three timing modes (`func_opt10`, `func_opt7`, `scan_shift`) on one layout and `NUM_CONTEXTS` = 8.

![Routed layout of route-14: cells coloured by unit, macros grey, kept M7 stripes light](runs/layout_route14.png)

## Status

- **Release 1.3 on main, route-14.** Against release 1.1 its sources add the servo's re-seed on a run of rejected delay samples (runs/servo_reseed.rst) and seven repairs of faults seen at the ports (runs/repairs13.rst): delay messages of both ports no longer mix or get lost, only a Request (action type 0) gives a delay sample, a frame taken just after a port reset is stamped with the block's time, a frame sync no longer adds lane latency, a frame cut by a sync keeps its number, a context reading ahead starts only at its air time after a sync, and the FIFO flags whose clock can stop in reset clear at once. The integration guide lists what software sees (section Changes in release 1.3). Its layout, route-14, is route-13's database through a clock ECO stage (runs/route14.rst), and route-13 is a new run of release 1.1's flow from an empty build folder at 8ba904a, with every signal pin where release 1.1's abstract has it (a pin table written from release 1.1's rebuilt global placement; handoff-6's abstract matches it on all 480 signal pins), so that release 1.3 can replace release 1.1 in a chip (runs/route13.rst). Besides the pin table, the flow differs from release 1.1's in the scan exclusion of the two FIFO flags that have an asynchronous clear and in two stages after the ECO hold fix: `eco_clock` hangs every register that the tree builder left on a branch net onto a leaf and sets the lane trees' inverter thresholds, and `port_hold` mends hold at sign-off's port reference by threshold swaps.
- **Sign-off command on route-14:** signoff-full-10, the sign-off run of `make signoff` at a1ce2b3, gave **SIGNOFF PASS** with 28 checks passed (runs/route14.rst), and wrote `runs/signoff.csv`. The `--release` run has not been made on route-14, so **release 1.3 is not declared yet**, and release 1.1 stays the declared release.
- **Own checks on route-14:** 4 of 4 pass (own-14): `core_clk` skew 67.3 ps at SS and 51.6 ps at FF against 80 ps, with no register left on a branch net of any clock tree. The scan shift simulation of the final netlist passes (101,480 bits), the four-state reset simulation passes, and the switchover simulation misses only the pulse rule (below).
- **Listed miss of release 1.3:** the lane clock pulse rule (no phase shorter than half the option-10 period, 1.3563 ns) stays missed at release 1.1's figures: route-14's shortest phase is 1.3473 ns at SS (at the lane 1 mux output) and 1.3463 ns at FF (at the lane 1 flops) in steady running (switch-8), from the lane clock path's duty-cycle distortion, 9.0 and 10.0 ps. No switch shortens a phase further, and 24 of 24 switches restart on their frame with the expected data. It stands in `signoff/pending` as the own row `switch_sim_pulse`, and `make switch-sim`, so `make signoff`, exits non-zero on it.
- **Release 1.1**, at commit df6c259, from the layout of run route-11 (runs/route11.rst), is the last release whose `signoff run --release` gave SIGNOFF PASS (release-2, runs/release.rst). Main no longer builds it, and it stays reproducible at that commit (rebuild-11). Release 1.0 is commit 6228d12 (route-9).
- **The release 1.3 ECO.** The re-seed was first made as a functional ECO on release 1.1's final database (runs/eco13.rst, runs/eco14.rst). eco-14 routed it to zero violations with the released wiring held, and no released cell, port or pin changed, but its routed timing missed by 601.9 ps at SS. Its scripts and patches stay in `eco/`, outside the build and CI, and run at commit c51fa64 (`make reseed-signoff`). The candidate flow of release 1.2, whose ECO's routing stopped on DRT-1231 (runs/route12.rst), stays at commit a92c586.

Figures below are release 1.3's, from route-14's final database, unless the row names another run; each run is described in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function: IQ words per basic frame at option 10 | 90 | 90.00, every bench run passes (20 of 20 items) | signoff-full-10 |
| Gate opening to egress FIFO | at most 7 core cycles | asserted on every gate event of each workload run | own-14 (own-gate-bound) |
| Line and branch coverage | 90% each | 99.4% lines, 99.0% branches | signoff-full-10 |
| Mutants killed | 26 of 30 all, 14 of 20 control | 26 of 30, 17 of 20 | signoff-full-10 |
| Equivalence, structure, crossings, gate-level bench | clean | equivalence, structure, crossings (25 of 25 items) and gate-level bench (24 of 24 items) pass | signoff-full-10 |
| Setup, routed and extracted, SS, every mode | met | +19.9 ps (release 1.1: +17.6 ps) | signoff-full-10 |
| Hold, routed and extracted, FF, every mode | met | +3.0 ps at FF, +3.7 ps at SS, on `scan_in` into the first flop of a chain (release 1.1: +8.6 ps) | signoff-full-10 |
| Clock skew and insertion, SS | 80 ps, 350 ps | `core_clk` 67.3 ps, 306.7 ps (route-13: 88.7 ps from one flop on a branch net); other domains at most 25.3 ps | own-14 |
| Lane clock insertion | 400 ps | 377.8 ps | own-14 |
| Placed cells | 83,000 within ±10% (corrected from about 50,000) | 82,876 without taps, fill and decap (-0.1%) | own-14 |
| Utilization at the floorplan, outline | 52%, 1.4:1 | 52.4%, core 241.54 x 172.53 um, die 43,480.7 um2 | own-14 |
| M7 tracks kept free | one third | 1,264 of 3,774 (33.5%) | own-14 |
| SLVT share | at most 32% | 2.95% | own-14 |
| Scan chains | one clock each, at most 1,000 flops | 32 chains, at most 742 flops, 17,272 scan flops; the shift simulation of the final netlist passes (101,480 bits) | own-14, signoff-full-10's `make signoff` |
| Detailed route, DRC, LVS | clean | 0 router violations; drc and lvs pass (the kit has no LVS deck and no antenna rules) | route-14, signoff-full-10 |
| Static IR drop | 3% a rail | 2.41% (16.9 mV) with the feed points on the block's rows; with them moved along the straps at most 2.35% on route-10's grid (ir-sweep-10), not swept on route-13 or route-14 | signoff-full-10, ir-sweep-10 |
| Max slew; clock slew at TT | 0.32 ns; 60 ps at register clock pins | no pin over the limit (electrical, 19 of 19 items); 53.9 ps | signoff-full-10 |
| Power on the workload | reported | 43.51 mW (24.85 mW in the SRAMs, 9.06 mW in the clock network, 1.18 mW leakage) | signoff-full-10 |
| Option switchover, final netlist with its delays | no lane clock phase under 1.3563 ns; restart on the frame boundary; no word lost | **missed**: 1.3473 ns SS, 1.3463 ns FF in steady running (route-11 the same); 24 of 24 switches aligned, no data error | signoff-full-10's `make signoff` (switch-8 before the port hold swap read the same) |
| Hand-off views | read back | 88 of 88 checks; 480 of 480 signal pins where the pin table puts them | handoff-8 |
| CI (`make ci` on a clean clone) | 20 minutes | **missed**: passed in 47.5 min (ci27, the CI of 6c739fe); 7 passed, 0 failed in 26.6 min on an idle machine at 94e7000, of which 21 min are the flow to scan stitch and 5.6 min `signoff run --early` after it | ci27; ci24 |
| `make signoff` from an empty build folder | reported | release 1.1's flow, uninterrupted: 6 h 3 min in all, the flow 5 h 7 min on 8 threads (rebuild-11). route-13 was stopped once; its ECO hold fix stage took 2 h 7 min, as its first routing stopped on DRT-1231 and the block was routed again. route-14's clock ECO stage took 87 min, 78 of them the routing of every net from the guides, and its port hold stage 7 min. | rebuild-11, route-13, route-14 |

## Releases

| Version | Commit | Layout run | Sign-off command | Own checks | Listed misses |
|---|---|---|---|---|---|
| 1.0 | 6228d12 | route-9 | release-1: SIGNOFF PASS, 29 passed | 4 of 4 pass | switchover pulse rule (1.3233 ns against 1.3563 ns) |
| 1.1 | df6c259 | route-11 | release-2: SIGNOFF PASS, 29 passed | 4 of 4 pass | switchover pulse rule (1.3463 ns against 1.3563 ns) |

## Building

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Link `build/` to a cache folder to keep results across checkouts; a stage reruns when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, unit test, mutants, coverage, the flow through placement with the floorplan, scan and constraint checks, and `signoff run --early`; ends with `N passed, N failed` |
| `make gds` | synthesis to the routed, repaired and filled layout and its GDS (release 1.1's flow: 5 h 7 min on 8 threads in rebuild-11) |
| `make signoff` | `make gds`, `signoff run --record`, the own checks and the netlist simulations `scan-sim`, `xprop-sim` and `switch-sim`; every check runs, and the target fails if any did |
| `make own-checks` | the targets that `signoff` does not measure; `make own-checks-fails` shows each failing on a broken input |
| `make sim` | one bench run of the RTL built at -O0, for work on one case: `SIM_TEST=frame_sync`, more plusargs in `SIM_ARGS` (`+air_sync` adds the 10 ms case of a sync at a reading-ahead air time, 20 min); not a sign-off run |
| `make switch-sim` | the option switchover simulation of the routed netlist at SS and FF; `switch-sim-fails` shows it failing on a copy with a bypassed synchronizer, and on a 1.3562 ns phase of `cpri_clk_10` with equal rise and fall delays, against a passing 50% control |
| `make trace-clock` | a clock's path read stage by stage, with the rise-fall spread at every sink (a reading, not a check) |
| `make handoff` | the views for chip integration in `build/handoff/`, read back |
| `make handoff-pins` | every signal pin of the hand-off abstract against the pin table (`flow/pins_release11.txt`); `handoff-pins-fails` shows it failing on a table with one pin moved by a track |
| `make ir-sweep` | sign-off's ir check with the feed points moved up the straps, for copies placed off the block's feed rows; `ir-sweep-fails` shows it failing |
| `make pictures` | the layout picture and the congestion map in `runs/` |

## Documents

- `doc/plan.rst`: the design plan (floorplan, clocks, power, units, budgets).
- `doc/interface.rst`: ports, frame formats and registers.
- `doc/integration.rst`: placing, feeding, timing and testing the block on a chip; what is not signed off.
- `doc/design_review.rst`: review findings and the tests or runs that answer them.
- `runs/`: the run table (`runs/README.rst`) and a record of each run, the congestion map among them.
- `signoff/`: the sign-off configuration, the locked limits and the list of open items.
- `eco/`: the scripts and patches of the release 1.3 ECO on release 1.1's database, outside the build and CI; they run at commit c51fa64.
