#!/usr/bin/env python3
"""IR drop with the chip's bumps off the block's feed rows

Writes, for each offset, a copy of the sign-off configuration whose feed
points are moved up the M9 straps by that offset, then runs sign-off's own ir
check on it and reads the drop of each net from its report. A copy mirrored
about the x axis on the bump grid sees its rows 10.55 um up; one stacked above
another sees them 14.85 um up.
"""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def read_sources(path):
    text = Path(path).read_text()
    sources = {}
    for net, body in re.findall(r"sources\.(\w+)\s*=\s*\[(.*?)\n\]", text, re.S):
        points = re.findall(r'\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]', body)
        if not points:
            sys.exit(f"ir_sweep: no points for {net} in {path}")
        sources[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    if set(sources) != {"VDD", "VSS"}:
        sys.exit(f"ir_sweep: {path} gives {sorted(sources)}, not VDD and VSS")
    return sources


def moved(points, offset, pitch, low, high):
    """The bump rows moved up by offset, repeated on the pitch over the straps."""
    rows = sorted({round(y, 3) for _, _, y in points})
    columns = sorted({(layer, x) for layer, x, _ in points})
    first = rows[0] + offset
    while first - pitch >= low:
        first -= pitch
    result = []
    y = first
    while y <= high:
        result += [(layer, x, y) for layer, x in columns]
        y += pitch
    return result


def write_config(base, sources_file, out, offset, sources, pitch, low, high):
    text = Path(base).read_text()
    if sources_file not in text:
        sys.exit(f"ir_sweep: {base} does not include {sources_file}")
    name = f"dy{offset:05.2f}".replace(".", "p")
    table = out / f"{name}_sources.toml"
    lines = [f"# Feed points of {sources_file} moved {offset} um up the straps", "", "[power]"]
    for net, points in sources.items():
        rows = ",\n  ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in moved(points, offset, pitch, low, high))
        lines.append(f"sources.{net} = [\n  {rows},\n]")
    table.write_text("\n".join(lines) + "\n")
    config = out / f"{name}.toml"
    config.write_text(text.replace(f'"{sources_file}"', f'"{table}"'))
    return name, config


def run(signoff, config, folder, jobs):
    command = [signoff, "run", str(config), "--only", "ir", "--out", str(folder), "-j", str(jobs)]
    with open(f"{folder}.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    report = folder / "report.json"
    if not report.exists():
        return None, f"no report ({' '.join(command)} exited {status})"
    data = json.loads(report.read_text())
    items = data.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        found = re.search(r"([0-9.]+)\s*%", item.get("text", ""))
        for net in ("VDD", "VSS"):
            if net in item.get("name", "") and found:
                drops[net] = float(found.group(1))
    if set(drops) != {"VDD", "VSS"}:
        return None, f"drop of VDD and VSS not read from {report}: {items}"
    return drops, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--offsets", required=True, help="offsets in um, comma separated")
    parser.add_argument("--pitch", type=float, default=32.4)
    parser.add_argument("--low", type=float, required=True, help="lowest y a feed point may take on a strap")
    parser.add_argument("--high", type=float, required=True, help="highest y a feed point may take on a strap")
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = read_sources(args.sources)
    offsets = [float(value) for value in args.offsets.split(",")]
    runs = [write_config(args.config, args.sources, out, offset, sources, args.pitch, args.low, args.high)
            for offset in offsets]
    print(f"ir_sweep: {len(runs)} offsets, {args.parallel} at a time", flush=True)

    def one(item):
        name, config = item
        result = run(args.signoff, config, out / name, args.jobs)
        print(f"ir_sweep: {name} done", flush=True)
        return result

    with ThreadPoolExecutor(args.parallel) as pool:
        results = list(pool.map(one, runs))

    misses = 0
    lines = [f"IR drop with the feed points moved up the straps, limit {args.limit}% a net"]
    for offset, (name, _), (drops, error) in zip(offsets, runs, results):
        if drops is None:
            misses += 1
            lines.append(f"MISS offset {offset:6.2f} um: {error}")
            continue
        worst = max(drops.values())
        ok = worst <= args.limit
        misses += 0 if ok else 1
        lines.append(f"{'ok  ' if ok else 'MISS'} offset {offset:6.2f} um: VDD {drops['VDD']:.2f}%, VSS {drops['VSS']:.2f}%")
    lines.append(f"misses: {misses}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
