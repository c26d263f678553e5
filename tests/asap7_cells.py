#!/usr/bin/env python3
# ASAP7 cell models for netlist simulation

import argparse
import os
import re
import sys

# The kit ships its behavioural models for RVT only. This writes one Verilog
# file that holds them under every threshold suffix of the netlist (L, R, SL),
# with the physical-only cells as empty modules.
KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
SUFFIXES = ["L", "R", "SL"]

# Flops and latches drive their output through one buffer from the state UDP.
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);$", re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*$\n?", re.M | re.S)
MODULE = re.compile(r"^(module \w+\s*\(([^)]*)\);)(.*?)(^endmodule)", re.M | re.S)
DELAYED_WIRES = re.compile(r"^(\s*)wire (delayed_\w+(?:, delayed_\w+)*);$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--clock-to-q-ps", type=int, default=10)
    parser.add_argument("output")
    args = parser.parse_args()

    # read the kit models
    texts = []
    for name in KIT_FILES:
        path = os.path.join(args.kit, name)
        if not os.path.isfile(path):
            sys.exit(f"asap7_cells: missing kit model {path}")
        with open(path) as handle:
            texts.append(handle.read())
    source = "\n".join(texts)

    # Drop the timing checks. The checks drive the delayed_ copies of the
    # inputs, so those become plain copies instead.
    source, specified = SPECIFY.subn("", source)

    def copy_inputs(module):
        ports = {name.strip() for name in module.group(2).split(",")}

        def copies(match):
            names = [name.strip() for name in match.group(2).split(",")]
            if not all(name[len("delayed_"):] in ports for name in names):
                return match.group(0)
            lines = "".join(f"\n{match.group(1)}assign {name} = {name[len('delayed_'):]};" for name in names)
            return match.group(0) + lines

        body = DELAYED_WIRES.sub(copies, module.group(3))
        return module.group(1) + body + module.group(4)

    source = MODULE.sub(copy_inputs, source)
    copied = len(re.findall(r"assign delayed_\w+ = \w+;", source))
    if copied < 20:
        sys.exit(f"asap7_cells: only {copied} cells with timing checks found in the kit models")

    # The models are zero-delay, and the clock trees of a placed netlist are
    # buffer chains. Give every state output a small delay so that each clock
    # edge reaches all its flops before any flop output moves.
    delay_ns = args.clock_to_q_ps / 1000.0
    source, delayed = OUTPUT_BUFFER.subn(
        lambda m: f"{m.group(1)}assign #{delay_ns:g} {m.group(2)} = {m.group(3)};", source)
    if delayed < 20:
        sys.exit(f"asap7_cells: only {delayed} flop and latch outputs found in the kit models")

    # rename for each threshold
    if source.count("_ASAP7_75t_R") == 0:
        sys.exit("asap7_cells: no _ASAP7_75t_R cell in the kit models")
    parts = []
    for suffix in SUFFIXES:
        parts.append(f"// cells with suffix _ASAP7_75t_{suffix}\n")
        parts.append(source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    modules = sum(len(re.findall(r"^module ", part, re.M)) for part in parts)

    with open(args.output, "w") as handle:
        handle.write("".join(parts))
    print(f"asap7_cells: {modules} cell models, {specified} specify blocks dropped, "
          f"{delayed} state outputs with {args.clock_to_q_ps} ps, written to {args.output}")


if __name__ == "__main__":
    main()
