#!/usr/bin/env python3
# Delay-annotated netlist for the switchover simulation

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from asap7_cells import DELAYED_WIRES, KIT_FILES, MODULE, SUFFIXES  # noqa: E402

# Icarus finds each SDF instance by a linear search of its scope, and on this
# flat netlist of 82,710 cells an annotation ran for over an hour without
# finishing. The SDF is therefore turned into parameters of each instance
# instead. Each path of a cell model gets its rise and fall delay as
# parameters P_<in>_<out>_R and _F, which hold the cell arc plus the wire
# delay to the input pin, because Icarus times a path from the change at the
# cell's port. Sequential cells also delay each input inside the cell
# (W_<pin>_R and _F), so that data and clock reach the state element with
# their wire delays.
TIMING_CHECK = re.compile(r"^\s*\$\w+\s*\([^;]*;\s*$\n?", re.M)
SPECIFY = re.compile(r"^([ \t]*)specify\b(.*?)^[ \t]*endspecify[ \t]*$", re.M | re.S)
PATH = re.compile(r"\((?:(?:posedge|negedge)\s+)?(\w+)\s*=>\s*(?:\((\w+)\s*[+-]?:[^;]*?\)|(\w+))\)\s*=")
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+ |\w+)\s*\(", re.M)
VALUE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)|\(([-0-9.]+)\)|\(\)")


def macro_model(tb_model):
    # Wrap the pool macro's model: inputs delayed by their wires, read data by the clock arc.
    with open(tb_model) as handle:
        function = handle.read()
    if not re.search(r"^module fakeram_256x128\b", function, re.M):
        sys.exit(f"switch_delays: no module fakeram_256x128 in {tb_model}")
    function = re.sub(r"^module fakeram_256x128\b", "module fakeram_256x128_function", function, flags=re.M)
    return f"""
// {tb_model}, renamed
{function}
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  parameter real P_clk_rd_out_R = 0.0, P_clk_rd_out_F = 0.0;
  parameter real W_clk_R = 0.0, W_clk_F = 0.0, W_addr_in_R = 0.0, W_addr_in_F = 0.0;
  parameter real W_we_in_R = 0.0, W_we_in_F = 0.0, W_wd_in_R = 0.0, W_wd_in_F = 0.0;
  parameter real W_ce_in_R = 0.0, W_ce_in_F = 0.0;
  wire [127:0] read_word;
  wire [7:0]   addr_wire;
  wire [127:0] wd_wire;
  wire         clk_wire, we_wire, ce_wire;
  assign #(W_clk_R, W_clk_F) clk_wire = clk;
  assign #(W_addr_in_R, W_addr_in_F) addr_wire = addr_in;
  assign #(W_we_in_R, W_we_in_F) we_wire = we_in;
  assign #(W_wd_in_R, W_wd_in_F) wd_wire = wd_in;
  assign #(W_ce_in_R, W_ce_in_F) ce_wire = ce_in;
  fakeram_256x128_function u_function (.rd_out(read_word), .addr_in(addr_wire), .we_in(we_wire),
                                       .wd_in(wd_wire), .clk(clk_wire), .ce_in(ce_wire));
  assign #(P_clk_rd_out_R - W_clk_R, P_clk_rd_out_F - W_clk_F) rd_out = read_word;
endmodule
"""


def write_models(args):
    texts = []
    for name in KIT_FILES:
        path = os.path.join(args.kit, name)
        if not os.path.isfile(path):
            sys.exit(f"switch_delays: missing kit model {path}")
        with open(path) as handle:
            texts.append(handle.read())
    source = "\n".join(texts)

    # one path a pin pair, with parameters, and no timing checks
    stats = {"paths": 0, "wires": 0, "cells": 0}

    def rebuild(module):
        header, ports, body, end = module.group(1), module.group(2), module.group(3), module.group(4)
        params = []
        pairs = []
        spec = SPECIFY.search(body)
        if spec:
            for match in PATH.finditer(TIMING_CHECK.sub("", spec.group(2))):
                pair = (match.group(1), match.group(2) or match.group(3))
                if pair not in pairs:
                    pairs.append(pair)
            lines = "".join(f"{spec.group(1)}\t({a} => {b}) = (P_{a}_{b}_R, P_{a}_{b}_F);\n" for a, b in pairs)
            body = body[:spec.start()] + f"{spec.group(1)}specify\n{lines}{spec.group(1)}endspecify" + body[spec.end():]
            params += [f"P_{a}_{b}_R = 0.0, P_{a}_{b}_F = 0.0" for a, b in pairs]
        port_names = {name.strip() for name in ports.split(",")}

        def copies(match):
            names = [name.strip() for name in match.group(2).split(",")]
            if not all(name[len("delayed_"):] in port_names for name in names):
                return match.group(0)
            out = match.group(0)
            for name in names:
                pin = name[len("delayed_"):]
                params.append(f"W_{pin}_R = 0.0, W_{pin}_F = 0.0")
                out += f"\n{match.group(1)}assign #(W_{pin}_R, W_{pin}_F) {name} = {pin};"
                stats["wires"] += 1
            return out

        body = DELAYED_WIRES.sub(copies, body)
        stats["paths"] += len(pairs)
        stats["cells"] += 1
        if params:
            body = f"\n\tparameter real {', '.join(params)};" + body
        return header + body + end

    source = MODULE.sub(rebuild, source)

    # The kit's 10 ps precision would round every delay, so 1 ps is used.
    source, scales = re.subn(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", source)
    if scales == 0:
        sys.exit("switch_delays: no timescale in the kit models")
    if stats["paths"] < 300 or stats["wires"] < 20:
        sys.exit(f"switch_delays: only {stats['paths']} paths and {stats['wires']} delayed inputs in the kit models")

    parts = []
    for suffix in SUFFIXES:
        parts.append(f"// cells with suffix _ASAP7_75t_{suffix}\n")
        parts.append(source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    parts.append(macro_model(args.macro))
    with open(args.output, "w") as handle:
        handle.write("// Generated by tests/switch_delays.py from the kit's cell models\n")
        handle.write("".join(parts))
    print(f"switch_delays: {stats['cells'] * len(SUFFIXES)} cell models, {stats['paths']} paths and "
          f"{stats['wires']} delayed inputs a threshold, written to {args.output}")


def read_parameters(models):
    params = {}
    current = None
    with open(models) as handle:
        for line in handle:
            match = re.match(r"module (\w+)", line)
            if match:
                current = match.group(1)
                params[current] = set()
            elif current:
                for name in re.findall(r"\b([PW]_\w+_[RF])\s*=", line):
                    params[current].add(name)
    return params


def unescape(name):
    return name.replace("\\", "")


def split_pin(text):
    # The last dot that no backslash escapes divides instance and pin.
    for index in range(len(text) - 1, 0, -1):
        if text[index] == "." and text[index - 1] != "\\":
            return unescape(text[:index]), unescape(text[index + 1:])
    return None, unescape(text)


def read_sdf(path, pick):
    choose = max if pick == "max" else min
    arcs = {}
    wires = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                cell = unescape(text[len("(INSTANCE"):].rstrip(")").strip())
                continue
            if text.startswith("(INTERCONNECT") or text.startswith("(IOPATH") or "(IOPATH" in text:
                body = text[text.index("(INTERCONNECT") if "(INTERCONNECT" in text else text.index("(IOPATH"):]
                kind, rest = body[1:].split(None, 1)
                rest = re.sub(r"\((?:posedge|negedge) (\S+)\)", r"\1", rest)
                first, second, values = rest.split(None, 2)
                found = []
                for match in VALUE.finditer(values):
                    if match.group(4) is not None:
                        found.append(float(match.group(4)))
                    elif match.group(0) == "()":
                        found.append(None)
                    else:
                        low, typical, high = (float(v) if v else None for v in match.group(1, 2, 3))
                        candidates = [v for v in (low, typical, high) if v is not None]
                        found.append(choose(candidates) if candidates else None)
                if len(found) == 1:
                    found = found * 2
                if kind == "INTERCONNECT":
                    sink, pin = split_pin(second)
                    if sink is None:
                        continue
                    key = (sink, pin)
                    table = wires
                else:
                    key = (cell, unescape(first).split("[")[0], unescape(second).split("[")[0])
                    table = arcs
                old = table.get(key, [None, None])
                for index in (0, 1):
                    if found[index] is not None:
                        old[index] = found[index] if old[index] is None else choose(old[index], found[index])
                table[key] = old
    return arcs, wires


def write_netlist(args):
    params = read_parameters(args.models)
    arcs, wires = read_sdf(args.sdf, args.pick)
    choose = max if args.pick == "max" else min
    print(f"switch_delays: {len(arcs)} cell arcs and {len(wires)} wire delays read from {args.sdf}")

    # arcs and wires by instance
    by_cell = {}
    for (cell, src, dst), value in arcs.items():
        by_cell.setdefault(cell, {}).setdefault("arcs", {})[(src, dst)] = value
    for (cell, pin), value in wires.items():
        pin = pin.split("[")[0]
        entry = by_cell.setdefault(cell, {}).setdefault("wires", {})
        old = entry.get(pin, [0.0, 0.0])
        entry[pin] = [choose(old[0], value[0] or 0.0), choose(old[1], value[1] or 0.0)] if pin in entry else \
            [value[0] or 0.0, value[1] or 0.0]

    with open(args.netlist) as handle:
        netlist = handle.read()
    counts = {"instances": 0, "annotated": 0, "arcs": 0, "unmatched": 0, "missing": 0}
    missing_examples = []

    def annotate(match):
        indent, master, name = match.group(1), match.group(2), match.group(3)
        if master not in params:
            return match.group(0)
        counts["instances"] += 1
        wanted = params[master]
        if not wanted:
            return match.group(0)
        cell = name.strip().lstrip("\\")
        data = by_cell.get(cell, {})
        cell_wires = data.get("wires", {})
        settings = {}
        for (src, dst), (rise, fall) in data.get("arcs", {}).items():
            if f"P_{src}_{dst}_R" not in wanted:
                counts["unmatched"] += 1
                continue
            wire = cell_wires.get(src, [0.0, 0.0])
            if args.even:
                both = [value for value in (rise, fall) if value is not None]
                rise = fall = min(both) if both else 0.0
                wire_delay = min(wire)
            else:
                wire_delay = choose(wire)
            settings[f"P_{src}_{dst}_R"] = (rise or 0.0) + wire_delay
            settings[f"P_{src}_{dst}_F"] = (fall or 0.0) + wire_delay
            counts["arcs"] += 1
        for pin, (rise, fall) in cell_wires.items():
            if f"W_{pin}_R" in wanted:
                if args.even:
                    rise = fall = min(rise, fall)
                settings[f"W_{pin}_R"] = rise
                settings[f"W_{pin}_F"] = fall
        for param in sorted(wanted):
            if param.startswith("P_") and param not in settings:
                counts["missing"] += 1
                if len(missing_examples) < 5:
                    missing_examples.append(f"{cell} {param}")
        if not settings:
            return match.group(0)
        counts["annotated"] += 1
        text = ", ".join(f".{key}({value / 1000.0:.6f})" for key, value in sorted(settings.items()))
        return f"{indent}{master} #({text}) {name}("

    netlist = INSTANCE.sub(annotate, netlist)
    even = ", rise and fall equal at the smaller" if args.even else ""
    with open(args.output, "w") as handle:
        handle.write(f"// Generated by tests/switch_delays.py from {args.netlist} and {args.sdf} ({args.pick} values{even})\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write(netlist)
    print(f"switch_delays: {counts['instances']} cell instances, {counts['annotated']} annotated with "
          f"{counts['arcs']} arcs; {counts['unmatched']} SDF arcs without a model path, "
          f"{counts['missing']} model paths without an SDF arc")
    if args.even:
        print("switch_delays: every arc and wire has the smaller of its rise and fall delays for both edges")
    for example in missing_examples:
        print(f"switch_delays:   no SDF arc for {example}")
    if counts["annotated"] < 0.9 * counts["instances"] - 1000 or counts["arcs"] == 0:
        sys.exit("switch_delays: too few instances annotated")
    if counts["missing"] > 0.01 * counts["arcs"]:
        sys.exit("switch_delays: too many model paths without an SDF arc")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/verilog/stdcell"))
    models.add_argument("--macro", default="tb/fakeram_256x128.sv")
    models.add_argument("output")
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--models", required=True)
    netlist.add_argument("--sdf", required=True)
    netlist.add_argument("--pick", choices=["min", "max"], required=True)
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--even", action="store_true",
                         help="give every arc and wire the smaller of its rise and fall delays for both edges")
    netlist.add_argument("output")
    args = parser.parse_args()
    if args.command == "models":
        write_models(args)
    else:
        write_netlist(args)


if __name__ == "__main__":
    main()
