#!/usr/bin/env python3
"""Cell and flop counts of the synthesized netlist, by unit."""

import re
import sys
from collections import Counter

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
SKIP = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(name):
    name = name.lstrip("\\")
    if name.startswith("$flatten"):
        name = name[len("$flatten"):].lstrip("\\")
    if "." not in name:
        return "(top)"
    return name.split(".", 1)[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: synth_report.py NETLIST REPORT")
    netlist, report = sys.argv[1], sys.argv[2]

    cells, flops, gates, macros = Counter(), Counter(), Counter(), Counter()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in SKIP:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            if master.startswith("fakeram"):
                macros[unit] += 1
                continue
            cells[unit] += 1
            if FLOP.match(master):
                flops[unit] += 1
            elif CLOCK_GATE.match(master):
                gates[unit] += 1

    if not cells:
        sys.exit(f"synth_report: no cells found in {netlist}")

    rows = sorted(cells, key=lambda unit: (-cells[unit], unit))
    width = max(len(unit) for unit in rows + ["total"])
    lines = [f"{'unit':<{width}} {'cells':>8} {'flops':>8} {'gates':>6} {'macros':>6}"]
    for unit in rows:
        lines.append(f"{unit:<{width}} {cells[unit]:>8} {flops[unit]:>8} {gates[unit]:>6} {macros[unit]:>6}")
    lines.append(f"{'total':<{width}} {sum(cells.values()):>8} {sum(flops.values()):>8} "
                 f"{sum(gates.values()):>6} {sum(macros.values()):>6}")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
