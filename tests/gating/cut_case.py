#!/usr/bin/env python3
"""Cuts tests/cases/gating from a sign-off folder and a load count file of scripts/gating_loads.py."""
import argparse
import csv
import json
import re
from pathlib import Path

# Flip-flops kept: two with an enable, two traced through another module's name, two without an
# enable, a spare and one on a gated clock. One logic cell stays, which the script must pass over.
KEEP = [
    r"_048856_$",
    r"gen_bank\[0\]\.u_bank\.hold_addr\[[01]\]\$",
    r"u_interp\.row_select\[[01]\]\$",
    r"gen_bank\[0\]\.u_bank\.rd_data\[[01]\]\$",
    r"spare_r0c00_flop$",
    r"u_interp\.u_vstage\.gen_plane\[0\]\.sum_v3\[10\]\$",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("loads", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--note", required=True, help="where the inputs came from, for the files")
    parser.add_argument("--bench", required=True, help="bench named in the load file")
    args = parser.parse_args()

    (args.out / "power").mkdir(parents=True, exist_ok=True)
    (args.out / "activity").mkdir(parents=True, exist_ok=True)
    kept = []
    with (args.signoff_dir / "power/instances.tsv").open() as channel, \
            (args.out / "power/instances.tsv").open("w", newline="") as output:
        reader = csv.reader(channel, delimiter="\t")
        writer = csv.writer(output, delimiter="\t", lineterminator="\n")
        writer.writerow(next(reader))
        for row in reader:
            if any(re.match(pattern, row[0]) for pattern in KEEP):
                writer.writerow(row)
                kept.append(row[0])

    lines = [f"# {args.note}, cut by tests/gating/cut_case.py"]
    for line in (args.signoff_dir / "activity/activity.tcl").read_text().splitlines():
        match = re.match(r'^set "::so::activity\((.*)\)"', line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name == "clk" or any(name.startswith(instance + ".") for instance in kept):
            lines.append(line)
    (args.out / "activity/activity.tcl").write_text("\n".join(lines) + "\n")

    # registers of the kept flip-flops, with only the names of their kept bits
    loads = json.loads(args.loads.read_text())
    wires = {re.sub(r"\$_.*$", "", instance) for instance in kept}
    registers = []
    for register in loads["registers"]:
        names = [[name for name in bit if name in wires] for bit in register["names"]]
        if any(names):
            registers.append(dict(register, names=names))
    loads["registers"] = registers
    loads["note"] = f"{args.note}, cut by tests/gating/cut_case.py"
    loads["bench"] = args.bench
    loads["design"] = "design.json"
    (args.out / "loads.json").write_text(json.dumps(loads, indent=1) + "\n")


if __name__ == "__main__":
    main()
