# Meldorf-IWF

Meldorf-IWF is the eCPRI-to-CPRI interworking block of a fronthaul gateway. It receives time-domain IQ in eCPRI messages from two 25GbE receive MACs, holds it in a pool of eight 256x128 SRAMs, and plays it out at each antenna-carrier's air time on two CPRI lanes at option 10 or option 7. A servo trims the block's frame timer to the sender's time, and a second loop steers the PLL that makes the CPRI clocks so that the lanes stay locked to the frame timer. The block is implemented flat, as `meldorf_iwf`, in ASAP7 on a 1105.92 MHz core clock, with three timing modes (`func_opt10`, `func_opt7`, `scan_shift`) on one layout, and `NUM_CONTEXTS` = 8 antenna-carrier contexts.

![Layout after global route (route-1): cells coloured by unit, macros grey, kept M7 stripes light](runs/layout_global_route.png)

**Status: not signed off.** The design has been taken through clock trees, hold repair and global routing, and detailed routing reached 1,686 violations in its fourth pass without finishing (runs/route.rst). The sign-off checks that need only the sources pass. Of those that read the netlist, equivalence, structure, crossings and size pass, while the gate-level bench and the RTL-to-netlist check fail. Those that need the routed, extracted layout have not run, and each open item is listed in `signoff/pending` with its figure and cause. The RTL is not frozen yet (see below).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| IQ words per basic frame, both lanes, option 10 | 90 | 90.00 | bench `workload_opt10` in signoff-function, bbf4b69 (runs/signoff_partial.rst) |
| Bench runs passing on the RTL | all | 11 of 11 | signoff-function, bbf4b69 |
| Gate opening to egress FIFO | at most 7 core cycles | asserted by the framer on every gate event, 240 events a lane in each workload run, all runs pass | own-gate-bound on signoff-function, bbf4b69 (runs/own_checks.rst) |
| Line and branch coverage | 90% each | 99.5% lines, 99.1% branches, four exclusions with reasons | signoff-function, bbf4b69 (runs/coverage.rst) |
| Mutants | 26 of 30 all, 14 of 20 control | 26 of 30 all, 17 of 20 control | signoff-function, bbf4b69 (runs/mutants.rst) |
| Equivalence, structure, crossings, size | clean | pass on the globally routed netlist | netlist-gr, bbf4b69, and crossings-gr, 2d4fe31 (runs/signoff_partial.rst) |
| Gate-level bench, RTL against netlist | clean | fail: lane outputs hold their power-up value in a lane reset; register pairing of the two-dimensional arrays | netlist-gr, bbf4b69 (runs/signoff_partial.rst) |
| core_clk setup after placement, SS, 5% OCV | -45 ps or better | +12.3 ps | place-3, 31c8612 |
| Setup after the tree and global route, SS, all modes | met | +12.4 ps worst, estimated parasitics | route-1, bbf4b69 (runs/README.rst) |
| Hold after repair, FF, all modes | met with 8 ps uncertainty | +14.8 ps in the functional modes; -40.8 ps at one macro address pin in scan shift, -9.1 ps after global route, estimated parasitics | route-1, bbf4b69 (runs/hold.rst) |
| Skew, insertion | 80 ps, 350 ps (400 ps lane clocks), every mode and corner | core_clk at SS: 91.7 ps and 426.0 ps (latest at a macro clock pin); at FF 62.5 ps and 256.4 ps; every other clock met, lane clocks 305.7 ps at SS; estimated wires | own-clocks on route-1, bbf4b69 (runs/own_checks.rst) |
| Placed cells | about 50,000 | 94,433 without taps after global route (102,258 with taps), 79,213 with taps before hold repair, at the lowest context count | own-cells on route-1, bbf4b69 |
| Utilization at the floorplan, outline | 52%, 1.4:1 | 52.1%, 241.16 x 172.26 um core, 1.400:1 | route-1, bbf4b69 |
| M7 tracks kept free | one third | 1,256 of 3,768 (33.3%) | place-3, 31c8612 |
| SLVT share of cells | at most 32% | 1.0% (1,009 cells) after global route | route-1, bbf4b69 |
| Scan chains | one domain each, at most 1,000 flops | 32 chains, 741 flops at most; the gate-level shift simulation passes every chain | place-3, 31c8612; runs/netlist_sim.rst |
| Global route | no overflow | no overflow, 21.9% of the resources in demand | route-1, bbf4b69 (runs/congestion_global_route.png) |
| Constraints, early sign-off | clean | `signoff run --early`: sdc, constrained, exceptions and taps pass in every mode | ci-5, 9b0c45b (runs/ci.rst) |
| Static IR drop, DRC, LVS, antennas, extracted timing | clean, 3% per rail | not run: they need the routed, filled database | |

The placed cell count is far above the plan's 50,000, at the lowest context count that the specification allows. Synthesis gives 72,739 cells (runs/sizing.rst), and hold repair adds 19,338 buffers (hold-3), most of them on scan links whose neighbours hang on different clock leaves (runs/hold.rst).

## RTL freeze and outline

The RTL is not frozen yet. The gate-level bench of sign-off found that the lane outputs keep their power-up value through a lane reset (runs/signoff_partial.rst), which calls for an RTL change; the freeze follows that change. The last RTL change so far is commit 24243d1. The 52% utilization at the floorplan gives a core of 241.164 x 172.260 um and a die of 245.484 x 176.580 um, which is 43,347.6 um2 of die area (floorplan stage at bbf4b69, the same at every run since place-3).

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
