# Meldorf-IWF

Meldorf-IWF is the eCPRI-to-CPRI interworking block of a fronthaul gateway. It receives time-domain IQ in eCPRI messages from two 25GbE receive MACs, holds it in a pool of eight 256x128 SRAMs, and plays it out at each antenna-carrier's air time on two CPRI lanes at option 10 or option 7. A servo trims the block's frame timer to the sender's time and steers the PLL that makes the CPRI clocks. The block is implemented flat, as `meldorf_iwf`, in ASAP7 on a 1105.92 MHz core clock, with three timing modes (`func_opt10`, `func_opt7`, `scan_shift`) on one layout.

**Status: not signed off.** The design has been taken through placement only. The open items stand in `signoff/pending` with their figures.

## Results

RESULTS_TABLE

## Building

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator and Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a cache folder before the first run if you want results to survive a fresh checkout; every result is rebuilt from committed files otherwise.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth` | synthesis and the cell and flop count |
| `make place` | floorplan, power grid, scan replacement, placement, scan stitching and repair |
| `make bench` | the testbench runs on the RTL, through `signoff run --only bench` |

A stage is rerun when the content of its inputs changes, so a checkout laid anew over a kept `build/` reuses what is still valid.

## Documents

- `doc/plan.rst`: the design plan, which is the specification's floorplan, clocking and unit description.
- `doc/interface.rst`: the ports, frame formats and registers, with the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.
