#!/usr/bin/env python3
# Estimate against extraction, from the lists of flow/trials/estimates.tcl

import argparse
import sys


def read_table(path, key_fields):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != key_fields:
                sys.exit(f"compare_estimates: {path}:{number}: unread line: {line.rstrip()}")
            rows[fields[0]] = fields[1:]
    if not rows:
        sys.exit(f"compare_estimates: {path} is empty")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def clock(args):
    estimate = read_table(args.estimate, 4)
    final = read_table(args.final, 4)
    rows = []
    for name, (master, count, slew) in final.items():
        if name not in estimate:
            print(f"  {name} ({master}, {count} pins, {float(slew):.1f} ps) has no estimate")
            continue
        before = float(estimate[name][2])
        rows.append((float(slew) - before, name, master, int(count), before, float(slew)))
    rows.sort(reverse=True)
    differences = [row[0] for row in rows]
    print(f"{len(rows)} drivers in both, extraction minus estimate: largest {differences[0]:.1f} ps, "
          f"99th percentile {percentile(differences, 0.99):.1f}, median {percentile(differences, 0.5):.1f}, "
          f"smallest {differences[-1]:.1f}")
    worst = max(rows, key=lambda row: row[5])
    print(f"worst extracted pin: {worst[5]:.1f} ps behind {worst[1]} ({worst[2]}, {worst[3]} pins), "
          f"estimate {worst[4]:.1f} ps")
    print("largest differences:")
    for row in rows[:args.show]:
        print(f"  {row[1]:44s} {row[2]:24s} {row[3]:3d} pins  {row[4]:5.1f} -> {row[5]:5.1f} ps  ({row[0]:+.1f})")
    print("highest extracted slews:")
    for row in sorted(rows, key=lambda row: -row[5])[:args.show]:
        print(f"  {row[1]:44s} {row[2]:24s} {row[3]:3d} pins  {row[4]:5.1f} -> {row[5]:5.1f} ps  ({row[0]:+.1f})")


def hold(args):
    estimate = read_table(args.estimate, 4)
    final = read_table(args.final, 4)
    classes = {}
    for name, (kind, slack, start) in final.items():
        slack = float(slack)
        if slack > args.near:
            continue
        if name in estimate:
            before = float(estimate[name][1])
        else:
            before = args.limit
        classes.setdefault(kind, []).append((before - slack, name, before, slack))
    print(f"endpoints at most {args.near} ps from a hold miss on the extraction; estimate minus extraction "
          f"(an endpoint missing from the estimate list is taken at its bound of {args.limit} ps):")
    for kind, rows in sorted(classes.items()):
        differences = [row[0] for row in rows]
        below = sum(1 for row in rows if row[3] < 0)
        print(f"  {kind:11s} {len(rows):6d} endpoints, {below:5d} missing hold; largest {max(differences):6.1f} ps, "
              f"99th percentile {percentile(differences, 0.99):6.1f}, 90th {percentile(differences, 0.9):6.1f}, "
              f"median {percentile(differences, 0.5):6.1f}")
        for row in sorted(rows, reverse=True)[:args.show]:
            print(f"      {row[1]:56s} {row[2]:7.1f} -> {row[3]:7.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", choices=["clock_slew", "hold"])
    parser.add_argument("estimate")
    parser.add_argument("final")
    parser.add_argument("--near", type=float, default=20.0, help="hold: extracted slack bound in ps")
    parser.add_argument("--limit", type=float, default=100.0, help="hold: slack bound of the estimate list in ps")
    parser.add_argument("--show", type=int, default=8)
    args = parser.parse_args()
    clock(args) if args.part == "clock_slew" else hold(args)


if __name__ == "__main__":
    main()
