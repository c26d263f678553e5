# Meldorf-IWF

Meldorf-IWF is the eCPRI-to-CPRI interworking block of a fronthaul gateway. It receives time-domain IQ in eCPRI messages from two 25GbE receive MACs, holds it in a pool of eight 256x128 SRAMs, and plays it out at each antenna-carrier's air time on two CPRI lanes at option 10 or option 7. A servo trims the block's frame timer to the sender's time, and a second loop steers the PLL that makes the CPRI clocks. The block is one flat hard macro, `meldorf_iwf`, in ASAP7 on a 1105.92 MHz core clock, with three timing modes (`func_opt10`, `func_opt7`, `scan_shift`) on one layout and `NUM_CONTEXTS` = 8.

![Routed layout of route-11: cells coloured by unit, macros grey, kept M7 stripes light](runs/layout_route11.png)

## Status

- **Main holds release 1.3's sources**, whose layout has not been signed off. Against release 1.1 they add the servo's re-seed on a run of rejected delay samples (runs/servo_reseed.rst) and seven repairs of faults seen at the ports (runs/repairs13.rst): delay messages of both ports no longer mix or get lost, only a Request (action type 0) gives a delay sample, a frame taken just after a port reset is stamped with the block's time, a frame sync no longer adds lane latency, a frame cut by a sync keeps its number, a context reading ahead starts only at its air time after a sync, and the FIFO flags whose clock can stop in reset clear at once. The integration guide lists what software sees (section Changes in release 1.3). Every bench run passes on these sources (bench-14), with 99.4% line and 99.0% branch coverage (coverage-14) and 26 of 30 and 17 of 20 mutants caught (mutants-14). Their layout, route-13, is a new run of release 1.1's flow from an empty build folder, started again at 8ba904a with every signal pin where release 1.1's abstract has it (a pin table written from release 1.1's rebuilt global placement), so that release 1.3 can replace release 1.1 in a chip. At the last commit its ECO had routed the block again with no violation and read +19.7 ps setup at SS and +7.0 ps hold at FF on the extracted routing, and its ECO hold fix stage was running (runs/route13.rst). No sign-off, own check or netlist simulation has run on it, and release 1.3 is not declared. Besides the pin table, the only flow setting changed for it is the scan exclusion of the two FIFO flags that have an asynchronous clear.
- **Release 1.1**, at commit df6c259, from the layout of run route-11 (`make signoff` from an empty build folder, finished after one added ECO stage, runs/route11.rst), is the signed-off release. Main no longer builds it, and it stays reproducible at that commit (rebuild-11). Against 1.0: M8 power straps on a 10.8 um pitch, so that the IR drop stays within 3% wherever the chip's bumps fall along the straps; the `core_clk` tree's buffers and clock gates in SLVT, for 49 ps of insertion margin; the lane clock paths' buffers as inverter pairs; and an ECO step that holds register clock slew under sign-off's 60 ps at TT.
- **Sign-off command on release 1.1:** `signoff run --release` on route-11 gives **SIGNOFF PASS**, 29 passed, the recorded figures compared (run release-2, runs/release.rst). The full run inside `make signoff`, signoff-full-6, gave SIGNOFF PASS, 28 passed, and released-15 repeated SIGNOFF PASS, 29 passed, on release 1.1's final database rebuilt at ecde539 (runs/eco14.rst).
- **Own checks on release 1.1:** 4 of 4 pass on route-11 (own-11); the scan shift and four-state reset simulations of the final netlist pass.
- **One listed miss of release 1.1:** the requirements' rule that no lane clock phase be shorter than half the option-10 period, 1.3563 ns. route-11's shortest phase is 1.3473 ns at SS (at the lane 1 mux output) and 1.3463 ns at FF (at the lane 0 flops) in steady running (switch-6), from the lane clock path's remaining duty-cycle distortion, 9.0 and 10.0 ps (route-9: 33.0 ps at SS). No switch shortens a phase further, and 24 of 24 switches restart on their frame with the expected data. The miss stands in `signoff/pending` as the own row `switch_sim_pulse`, and `make switch-sim`, so `make signoff`, exits non-zero on it.
- **Release 1.0**, at commit 6228d12 from route-9's layout (runs/release.rst), stays reproducible at that commit.
- **The release 1.3 ECO.** The re-seed was first made as a functional ECO on release 1.1's final database (runs/eco13.rst, runs/eco14.rst). eco-14 routed it to zero violations with the released wiring held, and no released cell, port or pin changed, but its routed timing missed by 601.9 ps at SS. Its scripts and patches stay in `eco/`, outside the build and CI, and run at commit c51fa64 (`make reseed-signoff`). The candidate flow of release 1.2, whose ECO's routing stopped on DRT-1231 (runs/route12.rst), stays at commit a92c586.

Figures below are release 1.1's, from route-11's runs at b14c3c0, unless the row names another run; each run is described in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function: IQ words per basic frame at option 10 | 90 | 90.00, every bench run passes (19 of 19 items); release 1.3's sources: 90.00, 20 of 20 items | signoff-full-6; bench-14 |
| Gate opening to egress FIFO | at most 7 core cycles | asserted on every gate event of each workload run | own-11 (own-gate-bound) |
| Line and branch coverage | 90% each | 99.5% lines, 99.1% branches; release 1.3's sources: 99.4%, 99.0% | signoff-full-6; coverage-14 |
| Mutants killed | 26 of 30 all, 14 of 20 control | 26 of 30, 17 of 20; release 1.3's sources: 26 of 30, 17 of 20 | signoff-full-6; mutants-14 |
| Equivalence, structure, crossings, gate-level bench | clean | pass; gate-level bench 22 of 22 items | signoff-full-6 |
| Setup, routed and extracted, SS, every mode | met | +17.6 ps | signoff-full-6 |
| Hold, routed and extracted, FF, every mode | met | +8.6 ps | signoff-full-6 |
| core_clk skew and insertion, SS | 80 ps, 350 ps | 56.9 ps, 300.6 ps (route-9: 69.4 ps, 348.3 ps) | own-11 |
| Lane clock insertion | 400 ps | 362.5 ps | own-11 |
| Placed cells | 83,000 within ±10% (corrected from about 50,000) | 79,547 without taps, fill and decap (-4.2%) | own-11 |
| Utilization at the floorplan, outline | 52%, 1.4:1 | 51.5%, core 241.54 x 172.53 um, die 43,480.7 um2 | own-11 |
| M7 tracks kept free | one third | 1,264 of 3,774 (33.5%) | own-11 |
| SLVT share | at most 32% | 2.30% | own-11 |
| Scan chains | one clock each, at most 1,000 flops | 32 chains, at most 742 flops, 16,633 of 16,633 flops; shift simulation passes | own-11, scan-sim on route-11 |
| Detailed route, DRC, LVS | clean | 0 router violations; drc and lvs pass (the kit has no LVS deck and no antenna rules) | route-11, signoff-full-6 |
| Static IR drop | 3% a rail | 1.84% VDD, 1.77% VSS with the feed points on the block's rows; at most 2.35% with them moved anywhere along the straps (18 offsets on route-10's grid, the same as route-11's) | signoff-full-6, ir-sweep-10 |
| Max slew; clock slew at TT | 0.32 ns; 60 ps at register clock pins | 0.3095 ns; 46.9 ps | signoff-full-6 |
| Power on the workload | reported | 42.25 mW (24.85 mW in the SRAMs, 1.17 mW leakage) | signoff-full-6 |
| Option switchover, final netlist with its delays | no lane clock phase under 1.3563 ns; restart on the frame boundary; no word lost | **missed**: 1.3473 ns SS, 1.3463 ns FF in steady running (route-9: 1.3233 and 1.3473 ns); 24 of 24 switches aligned, no data error | switch-6 |
| Hand-off views | read back | 88 of 88 checks | handoff-5 |
| CI (`make ci` on a clean clone) | 20 minutes | **missed**: passed in 34.5 min (ci26, the CI of f957883); 7 passed, 0 failed in 26.6 min on an idle machine at 94e7000, of which 21 min are the flow to scan stitch and 5.6 min `signoff run --early` after it | ci26; ci24 |
| `make signoff` from an empty build folder | reported | release 1.1's flow, uninterrupted: 6 h 3 min in all, the flow 5 h 7 min on 8 threads (detailed route 69 min, ECO 85 min, ECO hold fix 94 min), the sign-off run 43 min, own checks and simulations 13 min. Release 1.2's candidate flow ran in route-12 and stopped in its ECO after 4 h (runs/route12.rst). | rebuild-11 |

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
