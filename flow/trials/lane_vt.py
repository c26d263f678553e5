#!/usr/bin/env python3
# Lane clock threshold mixes ranked by their shortest phase
import argparse
import re
import sys

LINE = re.compile(r"^mix (\S+ \S+ \S+ \S+) lane (\d) leaf (\S+) spread (\S+) delay (\S+)$")


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"lane_vt: {path} line {number} not understood: {line.strip()}")
            mix, lane, leaf, spread, delay = match.groups()
            table[(mix, int(lane), leaf)] = (float(spread), float(delay))
    if not table:
        sys.exit(f"lane_vt: {path} is empty")
    return table


parser = argparse.ArgumentParser()
parser.add_argument("slow")
parser.add_argument("fast")
parser.add_argument("--half-ps", type=float, default=1356.3, help="half the option-10 period")
parser.add_argument("--mux-ss", type=float, nargs=2, required=True, help="spread at each lane mux output at SS, ps")
parser.add_argument("--mux-ff", type=float, nargs=2, required=True, help="spread at each lane mux output at FF, ps")
args = parser.parse_args()

slow = read(args.slow)
fast = read(args.fast)
if slow.keys() != fast.keys():
    sys.exit("lane_vt: the two corners hold different mixes")

# The shortest phase at a flop is half the period less its whole spread, and
# the mux output's own phase stands as well
rows = []
for mix in sorted({key[0] for key in slow}):
    for lane in (0, 1):
        leaves = [key for key in slow if key[0] == mix and key[1] == lane]
        shortest = {}
        for name, table, mux in (("ss", slow, args.mux_ss[lane]), ("ff", fast, args.mux_ff[lane])):
            flops = min(args.half_ps - abs(mux + table[key][0]) for key in leaves)
            shortest[name] = min(flops, args.half_ps - abs(mux))
        delay = sum(slow[key][1] for key in leaves) / len(leaves)
        rows.append((lane, mix, shortest["ss"], shortest["ff"], delay))

for lane in (0, 1):
    print(f"lane {lane}: mix (root pair, leaf pair), shortest phase at SS and FF in ps, mean delay at SS")
    ranked = sorted((row for row in rows if row[0] == lane), key=lambda row: -min(row[2], row[3]))
    for row in ranked[:10]:
        print(f"  {row[1]:12s}  ss {row[2]:7.1f}  ff {row[3]:7.1f}  delay {row[4]:6.1f}")
    for row in rows:
        if row[0] == lane and row[1] == "L L L L":
            print(f"  {row[1]:12s}  ss {row[2]:7.1f}  ff {row[3]:7.1f}  delay {row[4]:6.1f}  (all LVT)")
