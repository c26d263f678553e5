#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import fnmatch
import os
import re
import sys

# Traces every chain from scan_in[k] through the SI pins, buffers and inverters
# of the netlist to its scan_out port and writes the chain table that the scan
# shift testbench includes: report and traced lengths, the inversion parity up
# to each flop, and the flops that the testbench loads with 0 and 1. With
# --break-chain it writes a copy of the netlist with two SI connections of one
# chain swapped instead.

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{},;.=:])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^INV")
SCAN_CELL = re.compile(r"^SDFH")


def fail(text):
    sys.exit(f"scan_chains: {text}")


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot read the netlist at character {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                kind = "name"
                if not SIMPLE_NAME.match(value):
                    value = "\\" + value
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text)
        self.position = 0
        self.cells = {}
        self.parent = {}
        self.ports = set()
        self.parse()

    # token helpers
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            fail(f"expected '{value}' at character {token[2]}, found '{token[1]}'")
        self.position += 1
        return token

    def net_expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            parts = [self.net_expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.net_expression())
            self.take("}")
            return ("concat", parts)
        if token[0] == "number":
            self.take()
            return ("constant", token[1])
        if token[0] != "name":
            fail(f"unexpected '{token[1]}' at character {token[2]}")
        self.take()
        key = token[1]
        start, end = token[2], token[3]
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()[1]
            self.take("]")
            key = f"{key} [{index}]"
            end = self.tokens[self.position - 1][3]
        return ("net", key, start, end)

    # union of nets joined by assign
    def root(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.parent[left] = right

    def parse(self):
        while self.peek()[0] != "end":
            token = self.peek()
            if token[1] == "module":
                while self.take()[1] != ";":
                    pass
            elif token[1] == "endmodule":
                self.take()
            elif token[1] in ("input", "output", "inout", "wire"):
                direction = self.take()[1]
                width = None
                if self.peek()[1] == "[":
                    self.take("[")
                    high = int(self.take()[1])
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    width = (min(high, low), max(high, low))
                while True:
                    name = self.take()[1]
                    if direction != "wire":
                        if width:
                            self.ports.update(f"{name} [{bit}]" for bit in range(width[0], width[1] + 1))
                        else:
                            self.ports.add(name)
                    if self.take()[1] == ";":
                        break
            elif token[1] == "assign":
                self.take()
                left = self.net_expression()
                self.take("=")
                right = self.net_expression()
                self.take(";")
                if left[0] == "net" and right[0] == "net":
                    self.join(left[1], right[1])
            elif token[0] == "name" and token[1] not in KEYWORDS:
                self.instance()
            else:
                fail(f"unexpected '{token[1]}' at character {token[2]}")

    def instance(self):
        master = self.take()[1]
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            expression = None
            if self.peek()[1] != ")":
                expression = self.net_expression()
            self.take(")")
            if expression and expression[0] == "net":
                pins[pin] = expression
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = (master, pins)

    def index_loads(self):
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if SCAN_CELL.match(master):
                wanted = ("SI",)
            elif PASS_CELL.match(master) or INVERT_CELL.match(master):
                wanted = ("A",)
            else:
                continue
            for pin in wanted:
                if pin in pins:
                    self.loads.setdefault(self.root(pins[pin][1]), []).append((name, pin))
        self.scan_out = {}
        for port in self.ports:
            if port.startswith("scan_out ["):
                self.scan_out[self.root(port)] = int(port[len("scan_out ["):-1])

    def output_net(self, name, pin):
        pins = self.cells[name][1]
        return self.root(pins[pin][1]) if pin in pins else None


def plain(name):
    return name.lstrip("\\")


def sv_reference(key):
    if " [" in key:
        base, index = key.split(" [")
        index = "[" + index
    else:
        base, index = key, ""
    if base.startswith("\\"):
        return f"dut.{base} {index}"
    return f"dut.{base}{index}"


def read_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "domain", "flops", "first", "last"]:
        fail(f"{path} does not start with the chain table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path} line {number} cannot be read: {line!r}")
        chain = int(fields[0])
        if chain in chains:
            fail(f"{path} lists chain {chain} twice")
        chains[chain] = {"domain": fields[1], "length": int(fields[2]), "first": fields[3], "last": fields[4]}
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{path} does not number its chains from 0 without gaps")
    return chains


# SI pins and scan_out ports reached from a net through buffers and inverters
def next_stages(netlist, start):
    found = []
    queue = [(start, 0)]
    seen = {start}
    while queue:
        net, parity = queue.pop(0)
        port = netlist.scan_out.get(net)
        if port is not None:
            found.append(("port", port, parity))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.cells[name][0]
            if SCAN_CELL.match(master):
                found.append(("flop", name, parity))
                continue
            output = netlist.output_net(name, "Y")
            if output is None or output in seen:
                continue
            seen.add(output)
            queue.append((output, parity ^ (1 if INVERT_CELL.match(master) else 0)))
    return found


def trace(netlist, chain, owner):
    start = f"scan_in [{chain}]"
    if start not in netlist.ports:
        fail(f"chain {chain}: the netlist has no port scan_in[{chain}]")
    net = netlist.root(start)
    parity = 0
    flops = []
    while True:
        stages = next_stages(netlist, net)
        after = flops[-1]["name"] if flops else f"scan_in[{chain}]"
        if len(stages) != 1:
            names = ", ".join(plain(str(stage[1])) for stage in stages) or "nothing"
            fail(f"chain {chain}: {after} leads to {len(stages)} scan stages ({names})")
        kind, target, path_parity = stages[0]
        parity ^= path_parity
        if kind == "port":
            if target != chain:
                fail(f"chain {chain}: ends at scan_out[{target}]")
            return flops, parity
        if target in owner:
            fail(f"chain {chain}: reaches {plain(target)} a second time (chain {owner[target]})")
        owner[target] = chain
        parity ^= 1
        qn = netlist.output_net(target, "QN")
        if qn is None:
            fail(f"chain {chain}: {plain(target)} has no QN connection")
        flops.append({"name": target, "parity": parity, "qn": qn})
        net = qn


def write_table(path, report, traced, orphans, targets):
    chains = len(report)
    longest = max(max(item["length"] for item in report.values()),
                  max(len(flops) for flops, _, _ in traced))

    # Icarus has no unpacked array parameters, so each column is a function
    def column(kind, name, values):
        rows = [f"function automatic {kind} {name}(input int index);", "  case (index)"]
        rows += [f"    {index}: return {value};" for index, value in enumerate(values)]
        rows += ["    default: return 0;" if kind != "string" else '    default: return "";',
                 "  endcase", "endfunction"]
        return rows

    def quoted(text):
        return chr(34) + text + chr(34)

    # inversions from scan_in up to each flop's QN, position 0 next to scan_in
    vectors = []
    for flops, _, _ in traced:
        bits = ["0"] * longest
        for position, flop in enumerate(flops):
            bits[longest - 1 - position] = str(flop["parity"])
        vectors.append(f"{longest}'b" + "".join(bits))

    lines = [
        "// generated by tests/scan_chains.py",
        f"localparam int CHAINS = {chains};",
        f"localparam int LONGEST = {longest};",
        f"localparam int ORPHANS = {len(orphans)};",
        f"localparam int TARGETS = {len(targets)};",
    ]
    lines += column("int", "report_length", [str(report[k]["length"]) for k in range(chains)])
    lines += column("int", "traced_length", [str(len(traced[k][0])) for k in range(chains)])
    lines += column("bit", "ends_match", [str(int(traced[k][2])) for k in range(chains)])
    lines += column("bit", "chain_invert", [str(traced[k][1]) for k in range(chains)])
    lines += column("string", "chain_domain", [quoted(report[k]["domain"]) for k in range(chains)])
    lines += column("bit [LONGEST-1:0]", "stage_invert", vectors)
    lines += column("int", "target_chain", [str(item[1]) for item in targets])
    lines += column("int", "target_position", [str(item[2]) for item in targets])
    lines += column("string", "target_name", [quoted(plain(item[0])) for item in targets])
    lines.append("wire [TARGETS-1:0] target_qn;")
    for index, (name, chain, position, qn) in enumerate(targets):
        lines.append(f"assign target_qn[{index}] = {sv_reference(qn)};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def break_chain(netlist, chain, traced, output):
    flops = traced[chain][0]
    if len(flops) < 4:
        fail(f"chain {chain} is too short to break")
    first = flops[len(flops) // 2]["name"]
    second = flops[len(flops) // 2 + 1]["name"]
    spans = []
    for name in (first, second):
        expression = netlist.cells[name][1].get("SI")
        if expression is None:
            fail(f"{plain(name)} has no SI connection to swap")
        spans.append((expression[2], expression[3]))
    text = netlist.text
    (a_start, a_end), (b_start, b_end) = sorted(spans)
    swapped = text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]
    with open(output, "w") as handle:
        handle.write(swapped)
    print(f"scan_chains: chain {chain}: SI of {plain(first)} and {plain(second)} swapped, written to {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--targets", default="", help="instance name patterns of flops to load with 0 and 1")
    parser.add_argument("--table", help="chain table for the testbench")
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--broken", help="netlist copy with the broken chain")
    args = parser.parse_args()

    # read the netlist and the chain report
    for path in (args.netlist, args.report):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    print(f"scan_chains: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    netlist.index_loads()
    scan_flops = [name for name, (master, _) in netlist.cells.items() if SCAN_CELL.match(master)]
    print(f"scan_chains: {len(netlist.cells)} cells, {len(scan_flops)} scan flops")
    report = read_report(args.report)

    # trace every chain
    owner = {}
    traced = []
    for chain in range(len(report)):
        flops, parity = trace(netlist, chain, owner)
        expected = report[chain]
        ends = bool(flops) and plain(flops[0]["name"]) == expected["first"] and plain(flops[-1]["name"]) == expected["last"]
        traced.append((flops, parity, ends))
        note = "" if len(flops) == expected["length"] and ends else "  (differs from the report)"
        print(f"scan_chains: chain {chain:2d} {expected['domain']:12s} {len(flops):4d} flops, "
              f"report {expected['length']:4d}, scan_out {'inverted' if parity else 'true'}{note}")
    orphans = [name for name in scan_flops if name not in owner]
    for name in orphans[:10]:
        print(f"scan_chains: {plain(name)} is on no chain")

    if args.break_chain is not None:
        if not args.broken:
            fail("--break-chain needs --broken")
        break_chain(netlist, args.break_chain, traced, args.broken)
        return

    # flops to load with both values
    targets = []
    for pattern in args.targets.split():
        matched = 0
        for chain, (flops, _, _) in enumerate(traced):
            for position, flop in enumerate(flops):
                if fnmatch.fnmatchcase(plain(flop["name"]), pattern):
                    targets.append((flop["name"], chain, position, flop["qn"]))
                    matched += 1
        if matched == 0:
            fail(f"no scan flop matches {pattern}")
        print(f"scan_chains: {pattern} matches {matched} scan flops")
    if not targets:
        fail("no target flops given")

    if not args.table:
        fail("--table is needed")
    write_table(args.table, report, traced, orphans, targets)
    print(f"scan_chains: chain table written to {args.table}")


if __name__ == "__main__":
    main()
