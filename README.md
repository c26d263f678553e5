# Meldorf-IWF

Meldorf-IWF is the eCPRI-to-CPRI interworking block of a fronthaul gateway. It receives time-domain IQ in eCPRI messages from two 25GbE receive MACs, holds it in a pool of eight 256x128 SRAMs, and plays it out at each antenna-carrier's air time on two CPRI lanes at option 10 or option 7. A servo trims the block's frame timer to the sender's time, and a second loop steers the PLL that makes the CPRI clocks so that the lanes stay locked to the frame timer. The block is implemented flat, as `meldorf_iwf`, in ASAP7 on a 1105.92 MHz core clock, with three timing modes (`func_opt10`, `func_opt7`, `scan_shift`) on one layout, and `NUM_CONTEXTS` = 8 antenna-carrier contexts.

![Placed layout: cells coloured by unit, macros grey, kept M7 stripes light](runs/layout_place.png)

**Status: not signed off.** The design has been taken through detailed placement. Clock trees, routing, GDS and the full sign-off run have not been run yet, so every target that needs them is open.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| IQ words per basic frame, both lanes, option 10 | 90 | 90.00 | bench `workload_opt10`, 31c8612 |
| Bench runs passing on the RTL | all | 11 of 11 | `make bench`, 31c8612 |
| core_clk setup after placement, SS, 5% OCV | -45 ps or better | +12.3 ps | place-3, 31c8612 |
| Other clocks after placement | met | no path of any mode violates; lowest +386 ps (crossing bounds) | place-3, 31c8612 |
| Placed cells | about 50,000 | 79,577 (taps included), at the lowest context count | place-3, 31c8612 |
| Utilization at the floorplan, outline | 52%, 1.4:1 | 52.0%, 241.16 x 172.26 um core, 1.400:1 | place-3, 31c8612 |
| M7 tracks kept free | one third | 1,256 of 3,768 (33.3%) | place-3, 31c8612 |
| SLVT share of cells | at most 32% | 0.02% (17 cells) after placement | place-3, 31c8612 |
| Scan chains | one domain each, at most 1,000 flops | 32 chains, 741 flops at most | place-3, 31c8612 |
| Constraints, early sign-off | clean | `signoff run --early`: sdc, constrained, exceptions and taps pass | EARLY_RUN |
| Hold at FF, skew, insertion, clock slew | 8 ps, 80 ps, 350/400 ps | not run (no clock tree yet) | |
| Static IR drop | 3% per rail | not run (estimated under 10 mV in the plan) | |
| Routing, DRC, LVS, antennas | clean | not run | |
| Mutants | 85% all, 70% control | 26 of 30 (86.7%) all, 16 of 20 control | ci-mutants, fd4d3c6 (runs/mutants.rst) |

The placed cell count is 59% above the plan's 50,000, at the lowest context count that the specification allows; runs/sizing.rst gives the per-unit counts and the reasons.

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
