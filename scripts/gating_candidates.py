#!/usr/bin/env python3
"""Candidates for finer clock gating, from a sign-off run's power report.

Reads the sign-off command's power/instances.tsv (power of each instance on the workload, typical corner)
and activity/activity.tcl (toggle rate and duty of each pin on the same workload). Registers are grouped
by name with bit indices and Yosys's cell suffix taken off. A group is a candidate when its clock pins see
the free-running clock (no clock gate in front) and its outputs change on few clock edges, so a gate on
its load enable would stop most of its clock power.

Run as: python3 scripts/gating_candidates.py SIGNOFF_DIR [--clock clk] [--max-load 0.05] [--top 20]
Prints an RST table: group, registers, register power (mW), output toggles per clock edge, clock activity.
Fails on a missing file, an unparsed line or a register without activity.
"""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REGISTER_CELL = re.compile(r"^sg13g2_s?dfr")


def read_activity(path):
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            sys.exit(f"{path}:{number}: unparsed line: {line[:120]}")
        name = match.group(1).replace("\\", "")
        rates[name] = float(match.group(2))
    return rates


def group_name(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--max-load", type=float, default=0.05,
                        help="largest mean output toggles per clock edge for a candidate")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    instances = args.signoff_dir / "power" / "instances.tsv"
    activity = args.signoff_dir / "activity" / "activity.tcl"
    for path in (instances, activity):
        if not path.is_file():
            sys.exit(f"missing {path}")
    rates = read_activity(activity)
    if args.clock not in rates:
        sys.exit(f"no activity for the clock port {args.clock}")
    clock_rate = rates[args.clock]

    groups = defaultdict(lambda: {"count": 0, "power": 0.0, "q_rate": 0.0, "clock_rate": 0.0})
    registers = 0
    with instances.open() as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            sys.exit(f"{instances}: header lacks instance, cell or total_w")
        for row in reader:
            if not REGISTER_CELL.match(row["cell"]):
                continue
            name = row["instance"]
            clock_pin, q_pin = f"{name}.CLK", f"{name}.Q"
            if clock_pin not in rates or q_pin not in rates:
                sys.exit(f"no activity for {clock_pin} or {q_pin}")
            registers += 1
            group = groups[group_name(name)]
            group["count"] += 1
            group["power"] += float(row["total_w"]) * 1e3
            group["q_rate"] += rates[q_pin]
            group["clock_rate"] += rates[clock_pin]
    if registers == 0:
        sys.exit(f"no register found in {instances}")

    candidates = []
    for name, group in groups.items():
        clock_share = group["clock_rate"] / group["count"] / clock_rate
        load_rate = group["q_rate"] / group["count"] / clock_rate
        if clock_share > 0.99 and load_rate <= args.max_load:
            candidates.append((group["power"], name, group["count"], load_rate, clock_share))
    candidates.sort(reverse=True)
    total = sum(candidate[0] for candidate in candidates)
    print(f"{registers} registers in {len(groups)} groups; {len(candidates)} groups on the free-running "
          f"{args.clock} with at most {args.max_load} output toggles per clock edge, {total:.2f} mW in all")
    print()
    rows = [("group", "registers", "power (mW)", "Q toggles per edge", "clock activity")]
    for power, name, count, load_rate, clock_share in candidates[:args.top]:
        rows.append((f"``{name}``", str(count), f"{power:.3f}", f"{load_rate:.4f}", f"{clock_share:.2f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
