# Meldorf-IWF

Meldorf-IWF is the eCPRI-to-CPRI interworking block of a fronthaul gateway. It receives time-domain IQ in eCPRI messages from two 25GbE receive MACs, holds it in a pool of eight 256x128 SRAMs, and plays it out at each antenna-carrier's air time on two CPRI lanes at option 10 or option 7. A servo trims the block's frame timer to the sender's time, and a second loop steers the PLL that makes the CPRI clocks so that the lanes stay locked to the frame timer. The block is implemented flat, as `meldorf_iwf`, in ASAP7 on a 1105.92 MHz core clock, with three timing modes (`func_opt10`, `func_opt7`, `scan_shift`) on one layout, and `NUM_CONTEXTS` = 8 antenna-carrier contexts.

![Layout after global route (route-4): cells coloured by unit, macros grey, kept M7 stripes light](runs/layout_global_route.png)

**Status: not signed off.** The design has been taken through clock trees, hold repair and global routing (route-4, runs/route.rst). Detailed routing has not been run on this database, and an earlier attempt on the previous netlist reached 1,686 violations in its fourth pass without finishing. The sign-off checks that need only the sources pass. Of those that read the netlist, the gate-level bench, equivalence, structure, crossings and size pass, and the RTL-to-netlist check fails. Those that need the routed, extracted layout have not run, and each open item is listed in `signoff/pending` with its figure and cause. The RTL is frozen (see below).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| IQ words per basic frame, both lanes, option 10 | 90 | 90.00 | bench `workload_opt10` in signoff-function, bbf4b69 (runs/signoff_partial.rst) |
| Bench runs passing on the RTL | all | 11 of 11 | signoff-function, bbf4b69 |
| Gate opening to egress FIFO | at most 7 core cycles | asserted by the framer on every gate event, 240 events a lane in each workload run, all runs pass | own-gate-bound on signoff-function, bbf4b69 (runs/own_checks.rst) |
| Line and branch coverage | 90% each | 99.5% lines, 99.1% branches, four exclusions with reasons | signoff-function, bbf4b69 (runs/coverage.rst) |
| Mutants | 26 of 30 all, 14 of 20 control | 26 of 30 all, 17 of 20 control | signoff-function, bbf4b69 (runs/mutants.rst) |
| Equivalence, structure, crossings, size | clean | pass on the globally routed netlist | netlist-gr3, cb754b9 (runs/signoff_partial.rst) |
| Gate-level bench, RTL against netlist | clean | gate-level bench 22 of 22 items on the synthesized and the globally routed netlist; RTL against netlist fails on register pairing of the two-dimensional arrays | gatesim-gr4, 00a24d7, and netlist-gr3, cb754b9 (runs/signoff_partial.rst) |
| core_clk setup after placement, SS, 5% OCV | -45 ps or better | +12.3 ps | place-3, 31c8612 |
| Setup after the tree and global route, SS, all modes | met | +10.2 ps worst, estimated parasitics | route-4, 903e4a8 (runs/route.rst) |
| Hold after repair, FF, all modes | met with 8 ps uncertainty | +14.8 ps after hold repair in every mode, +4.8 ps after global route, estimated parasitics | route-4, 903e4a8 (runs/hold.rst, runs/route.rst) |
| Skew, insertion | 80 ps, 350 ps (400 ps lane clocks), every mode and corner | core_clk at SS: 98.8 ps and 444.4 ps; at FF 59.9 ps and 260.6 ps; every other clock met, lane clocks 312.7 ps at SS; estimated wires | own-clocks on route-4, 903e4a8 (runs/own_checks.rst) |
| Placed cells | about 50,000 | 82,702 without taps after global route (90,533 with taps), at the lowest context count | own-cells on route-4, 903e4a8 |
| Utilization at the floorplan, outline | 52%, 1.4:1 | 51.9%, 241.54 x 172.53 um core, 1.400:1 | own-floorplan on route-4, 903e4a8 |
| M7 tracks kept free | one third | 1,264 of 3,774 (33.5%) | own-floorplan on route-4, 903e4a8 |
| SLVT share of cells | at most 32% | 0.52% (433 cells) after global route | own-cells on route-4, 903e4a8 |
| Scan chains | one domain each, at most 1,000 flops | 32 chains restitched by clock leaf, 741 flops at most, every scan flop on a chain | own-floorplan on route-4, 903e4a8; runs/netlist_sim.rst |
| Global route | no overflow | no overflow, 25.4% of the resources in demand | route-4, 903e4a8 (runs/congestion_global_route.png) |
| Constraints, early sign-off | clean | `signoff run --early`: sdc, constrained, exceptions and taps pass in every mode | ci-7, 903e4a8 (runs/ci.rst) |
| Static IR drop, DRC, LVS, antennas, extracted timing | clean, 3% per rail | not run: they need the routed, filled database | |

The placed cell count is far above the plan's 50,000, at the lowest context count that the specification allows. Synthesis gives 72,739 cells (runs/sizing.rst). Hold repair added 19,338 buffers (hold-3) while the chains were stitched by location, and 7,628 (hold-4) once they were restitched leaf by leaf after the clock trees (runs/hold.rst).

## RTL freeze and outline

The RTL is frozen at commit 44323ba, which gates the lane outputs by the lane reset so that they are idle words from the start of a reset after power-up. With it, sign-off's gate-level bench passes every run from every start on the synthesized and the globally routed netlist (run gatesim-gr4 at 00a24d7, whose testbench starts its copy of `CONTROL` at the reset value). Later RTL changes cite a report, a review finding or a failing test. The 52% utilization at the floorplan gives a core of 241.542 x 172.530 um (1.400:1) and a die of 245.862 x 176.850 um, which is 43,480.7 um2 of die area (floorplan stage at 903e4a8).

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
| `make gds` | global route with setup repair, detailed route, fill, the final database, netlist, DEF and SPEF, and the GDS |
| `make signoff` | `make gds`, then `signoff run` in full and the own checks |
| `make own-checks` | the targets that `signoff` does not measure: utilization and outline at the floorplan, pin sides, M7 tracks, skew, insertion and clock slew in every mode and corner, SLVT share, placed cells, the gate-to-FIFO bound; `make own-checks-fails` shows each one failing on a broken input |
| `make scan-sim`, `make xprop-sim` | the scan shift simulation of every chain and the four-state reset simulation of the final netlist, with `scan-sim-fails` and `xprop-sim-fails` on broken copies |
| `make bench`, `make mutants`, `make coverage` | the eleven testbench runs, the mutation run and the coverage run of `signoff` |
| `make pictures` | the layout picture and the congestion map in `runs/` |
| `make power-sources` | the IR check's feed points on the M9 straps, written to `signoff/power_sources.toml` |

The design is flat, so sign-off's timing is already flat timing of the whole block and no separate flat timing script is needed.

A stage is rerun when the content of its inputs changes, so a checkout laid anew over a kept `build/` reuses what is still valid. Each stage's log is in `build/flow/logs/` and its reports in `build/flow/reports/`.

## Documents

- `doc/plan.rst`: the design plan, which is the specification's floorplan, clocking, units and derived sizes.
- `doc/interface.rst`: the ports, frame formats and registers, with the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.
- `signoff/`: the sign-off configuration, the locked limits and the list of open items.
