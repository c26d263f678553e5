#!/usr/bin/env python3
# Bench runs of a sign-off report that failed, against the ones expected to

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run with the bench check")
    parser.add_argument("--fails", nargs="*", default=[], help="runs that must fail, by name")
    args = parser.parse_args()

    # read the bench items
    try:
        with open(args.report) as f:
            bench = json.load(f)["checks"]["bench"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"check_bench: no bench check in {args.report}: {error}")
    runs = {item["name"][len("run/"):]: item for item in bench["items"] if item["name"].startswith("run/")}
    if not runs:
        sys.exit(f"check_bench: no bench runs in {args.report}")

    # compare each run with what it should give
    wrong = 0
    for name, item in runs.items():
        expected = "fail" if name in args.fails else "pass"
        if item["status"] == expected:
            print(f"ok   {name}: {item['status']} ({item['text'][:100]})")
        else:
            wrong += 1
            print(f"MISS {name}: {item['status']}, expected {expected} ({item['text'][:100]})")
    for name in args.fails:
        if name not in runs:
            wrong += 1
            print(f"MISS {name}: not run")
    print(f"check_bench: {len(runs) - wrong} of {len(runs)} runs as expected")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
