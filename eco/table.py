"""Table of the ECO rounds from each round's timing, count and equivalence results

Usage: table.py ECO_BUILD ROUND [ROUND ...]
"""
import json
import sys
from pathlib import Path


def figures(path):
    values = {}
    for line in path.read_text().splitlines():
        key, value = line.split()[:2]
        values[key] = float(value)
    for key in ("setup_wns_slow_ns", "setup_tns_slow_ns", "hold_wns_fast_ns"):
        if key not in values:
            sys.exit(f"table.py: {key} missing from {path}")
    return values


def verdict(folder):
    report = folder / "signoff" / "report.json"
    if not report.is_file():
        return "not run"
    checks = json.loads(report.read_text()).get("checks", {})
    return ", ".join(checks.get(name, {}).get("status", "not run") for name in ("frozen", "equiv"))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    build = Path(sys.argv[1])
    rounds = sys.argv[2:]
    header = ("round", "WNS ns", "TNS ns", "hold ns", "added", "removed", "resized", "moved",
              "filler +/-", "touched", "total", "total %", "frozen, equiv")
    rows = []
    for name in ["0"] + rounds:
        folder = build / f"round{name}"
        timing = figures(folder / "timing.txt")
        count = json.loads((folder / "count.json").read_text())
        logic = count["round"]["logic"]
        filler = count["round"]["filler"]
        rows.append((
            "base" if name == "0" else name,
            f"{timing['setup_wns_slow_ns']:.3f}", f"{timing['setup_tns_slow_ns']:.3f}", f"{timing['hold_wns_fast_ns']:.3f}",
            str(logic["added"]), str(logic["removed"]), str(logic["resized"]), str(logic["moved"]),
            f"+{filler['added']}/-{filler['removed']}",
            str(count["round_logic_touched"]), str(count["total_logic_touched"]),
            f"{count['total_touched_pct']:.2f}",
            "-" if name == "0" else verdict(folder),
        ))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    print(f"logic instances in the base: {count['base_logic_instances']}, limit {count['limit_pct']}% touched")


main()
