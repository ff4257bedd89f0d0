"""Instances that an ECO round touched, against the frozen base and the previous round

Run with openroad -python. Filler, decap and tap cells carry no logic, and the
spare cells (named spare_*) and their tie cells are held for metal-only changes,
so all of these are counted apart. The script fails when a macro is not where the base put it or
when the logic instances touched since the base pass the limit.
"""
import argparse
import json
import sys

import odb

LIMIT_PCT = 4.0


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if inst.getName().startswith("spare_"):
        return "spare"
    if master.isBlock():
        return "macro"
    if name.startswith("sg13g2_fill_"):
        return "filler"
    if name.startswith("sg13g2_decap_"):
        return "decap"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    return "logic"


def snapshot(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"cannot read {path}")
    block = database.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        cells[inst.getName()] = (kind(inst), inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
    if not cells:
        sys.exit(f"no instances in {path}")
    return cells


def compare(start, end):
    counts = {}
    for group in ("logic", "spare", "filler", "decap", "tap", "macro"):
        counts[group] = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    touched = set()
    for name, (group, master, location, orient) in end.items():
        if name not in start:
            counts[group]["added"] += 1
            touched.add((group, name))
            continue
        _, old_master, old_location, old_orient = start[name]
        if old_master != master:
            counts[group]["resized"] += 1
            touched.add((group, name))
        elif old_location != location or old_orient != orient:
            counts[group]["moved"] += 1
            touched.add((group, name))
    for name, (group, *_) in start.items():
        if name not in end:
            counts[group]["removed"] += 1
            touched.add((group, name))
    return counts, {name for group, name in touched if group in ("logic", "macro")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--previous", required=True)
    parser.add_argument("--round", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    base = snapshot(args.base)
    previous = snapshot(args.previous)
    current = snapshot(args.round)
    base_logic = sum(1 for group, *_ in base.values() if group in ("logic", "macro"))

    round_counts, round_touched = compare(previous, current)
    total_counts, total_touched = compare(base, current)
    percent = 100.0 * len(total_touched) / base_logic

    # Macros where the base put them
    misplaced = []
    for name, (group, master, location, orient) in base.items():
        if group == "macro" and current.get(name, (None,) * 4)[1:] != (master, location, orient):
            misplaced.append(name)

    report = {
        "base_logic_instances": base_logic,
        "round": round_counts,
        "round_logic_touched": len(round_touched),
        "total": total_counts,
        "total_logic_touched": len(total_touched),
        "total_touched_pct": round(percent, 3),
        "limit_pct": LIMIT_PCT,
        "macros_checked": sum(1 for group, *_ in base.values() if group == "macro"),
        "macros_misplaced": misplaced,
    }
    with open(args.json, "w") as channel:
        json.dump(report, channel, indent=1)

    for label, counts in (("this round", round_counts), ("since the base", total_counts)):
        for group in ("logic", "spare", "filler", "decap", "tap", "macro"):
            line = ", ".join(f"{key} {value}" for key, value in counts[group].items())
            print(f"{label}, {group}: {line}")
    print(f"logic instances touched this round: {len(round_touched)}")
    print(f"logic instances touched since the base: {len(total_touched)} of {base_logic} ({percent:.2f}%, limit {LIMIT_PCT}%)")
    print(f"macros where the base put them: {report['macros_checked'] - len(misplaced)} of {report['macros_checked']}")

    failed = False
    if misplaced:
        print(f"FAIL: macros moved or changed: {' '.join(misplaced)}")
        failed = True
    if report["macros_checked"] == 0:
        print("FAIL: the base has no macros")
        failed = True
    if percent > LIMIT_PCT:
        print(f"FAIL: {percent:.2f}% of the logic instances touched, over {LIMIT_PCT}%")
        failed = True
    sys.exit(1 if failed else 0)


main()
