#!/usr/bin/env python3
"""Gate to FIFO bound check on the bench logs"""

import argparse
import json
import re
import sys
from pathlib import Path

BOUND_CYCLES = 7

# The framer's input register and the FIFO edge come on top of its asserted write delay.
EDGES_AROUND_FRAMER = 2

GATE_LINE = re.compile(
    r"^\[\d+\] (\S+): gate events checked (\d+) and (\d+) within (\d+) core cycles$")
GATE_LINE_TEXT = "[<time>] <test>: gate events checked <lane 0 count> and <lane 1 count> within 7 core cycles"
FAILURE_LINE = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error|%Fatal", re.IGNORECASE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/signoff/function")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--framer", default="rtl/iwf_framer.sv")
    parser.add_argument("--report", default="build/flow/reports/own_gate_bound.txt")
    args = parser.parse_args()

    results = []

    def result(ok, name, detail):
        results.append(f"{'ok' if ok else 'MISS':<4} {name:<22} {detail}")
        print(results[-1], flush=True)

    # Check the framer's assertion against the bound
    framer = Path(args.framer)
    text = framer.read_text() if framer.is_file() else ""
    delay = re.search(r"localparam\s+int\s+WRITE_DELAY\s*=\s*(\d+)\s*;", text)
    asserted = re.search(r"assert\s+property\s*\([^;]*fifo_wr_en\s*==\s*\$past\(\s*write\s*,\s*WRITE_DELAY\s*\)", text)
    if not delay or not asserted:
        result(False, "framer_assertion", f"no write delay assertion found in {framer}")
    else:
        edges = int(delay.group(1)) + EDGES_AROUND_FRAMER
        result(edges <= BOUND_CYCLES, "framer_assertion",
               f"write asserted {delay.group(1)} cycles after each step, {edges} core edges "
               f"with the input register and the FIFO edge, bound {BOUND_CYCLES}")

    # Read the sign-off verdict of each run
    out = Path(args.out)
    verdicts = {}
    report_json = out / "report.json"
    try:
        bench = json.loads(report_json.read_text())["checks"]["bench"]
        verdicts = {item["name"]: item["status"] for item in bench["items"]}
        result(bench["status"] == "pass", "bench_check", f"sign-off bench check {bench['status']} in {report_json}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        result(False, "bench_check", f"cannot read the bench check from {report_json}: {error}")

    # Check every run's log, and the gate count of each workload run
    try:
        plusargs = json.loads(Path(args.design).read_text())["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        plusargs = []
        result(False, "bench_runs", f"cannot read the bench runs from {args.design}: {error}")
    if not plusargs:
        result(False, "bench_runs", "no bench runs listed")
    workloads = 0
    for plusarg in plusargs:
        name = ",".join(part.lstrip("+") for part in plusarg.split())
        log = out / "bench" / f"run.{name}.log"
        workloads += "workload" in name
        if not log.is_file():
            result(False, "bench_run", f"{name}: no log {log}")
            continue
        lines = log.read_text(errors="replace").splitlines()
        failures = [line for line in lines if FAILURE_LINE.search(line)]
        passed = any(line.strip() == "BENCH PASS" for line in lines)
        verdict = verdicts.get(f"run/{name}", "missing")
        ok = passed and not failures and verdict == "pass"
        detail = "BENCH PASS" if ok else (failures[0].strip() if failures else "no BENCH PASS")
        result(ok, "bench_run", f"{name}: {detail}, sign-off item {verdict}")

        if "workload" not in name:
            continue
        counts = [GATE_LINE.match(line.strip()) for line in lines]
        counts = [match for match in counts if match]
        if not counts:
            result(False, "gate_events",
                   f"{name}: the bench prints no count of checked gate events; it needs the line '{GATE_LINE_TEXT}'")
            continue
        match = counts[-1]
        lanes = (int(match.group(2)), int(match.group(3)))
        cycles = int(match.group(4))
        result(ok and match.group(1) in name and min(lanes) > 0 and cycles <= BOUND_CYCLES, "gate_events",
               f"{name}: {lanes[0]} and {lanes[1]} gate events checked within {cycles} core cycles "
               f"by {match.group(1)}, bound {BOUND_CYCLES}")

    if workloads == 0:
        result(False, "gate_events", "no workload run among the bench runs")

    misses = sum(1 for line in results if line.startswith("MISS"))
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(f"Gate to FIFO bound check of {out}\n" + "\n".join(results) + f"\nmisses: {misses}\n")
    if misses:
        print(f"check_gate_bound: {misses} misses, see {report}")
        return 1
    print(f"check_gate_bound: all targets met, see {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
