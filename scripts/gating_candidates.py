#!/usr/bin/env python3
"""Clock-gating candidates on the free-running clock, with the saving of a gate on each load enable."""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REGISTER_CELL = re.compile(r"^sg13g2_s?dfr")
SPARE = re.compile(r"^spare_r\d+c\d+_")
ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    sys.exit(f"gating_candidates: {message}")


def read_activity(path):
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        name = match.group(1).replace("\\", "")
        rates[name] = float(match.group(2))
    return rates


# Liberty

def liberty_groups(text, start):
    """Attributes and groups from start up to the closing brace; a group is (kind, argument, attributes,
    groups)."""
    attributes = {}
    children = []
    position = start
    name_pattern = re.compile(r"\s*([\w.]+)\s*")
    while True:
        position = re.compile(r"\s*").match(text, position).end()
        if position >= len(text):
            fail("unbalanced Liberty group")
        if text[position] == "}":
            return attributes, children, position + 1
        match = name_pattern.match(text, position)
        if not match or not match.group(1):
            fail(f"unparsed Liberty text: {text[position:position + 60]!r}")
        name = match.group(1)
        position = match.end()
        if text[position] == ":":
            end = text.index(";", position)
            attributes[name] = text[position + 1:end].strip().strip('"')
            position = end + 1
            continue
        if text[position] != "(":
            fail(f"unparsed Liberty text: {text[match.start():match.start() + 60]!r}")
        close = text.index(")", position)
        argument = text[position + 1:close].strip()
        position = re.compile(r"\s*").match(text, close + 1).end()
        if text[position] == "{":
            inner, grandchildren, position = liberty_groups(text, position + 1)
            children.append((name, argument.strip('"'), inner, grandchildren))
            continue
        attributes[name] = re.findall(r'"([^"]*)"', argument) or [argument]
        if text[position] == ";":
            position += 1


def liberty_cell(text, name):
    match = re.search(rf'\bcell\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text)
    if not match:
        fail(f"cell {name} not in the Liberty file")
    attributes, children, _ = liberty_groups(text, match.end())
    return attributes, children


def table_value(group, slew, load):
    attributes = group[2]
    first = [float(value) for value in attributes["index_1"][0].split(",")]
    rows = [[float(value) for value in row.split(",")] for row in attributes["values"]]

    def bracket(axis, value):
        value = min(max(value, axis[0]), axis[-1])
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        return len(axis) - 2, 1.0

    if "index_2" not in attributes:
        values = rows[0]
        index, weight = bracket(first, slew)
        return values[index] * (1 - weight) + values[index + 1] * weight
    second = [float(value) for value in attributes["index_2"][0].split(",")]
    row, row_weight = bracket(first, slew)
    column, column_weight = bracket(second, load)
    low = rows[row][column] * (1 - column_weight) + rows[row][column + 1] * column_weight
    high = rows[row + 1][column] * (1 - column_weight) + rows[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


def pin_energy(children, pin, related, slew, load):
    """Rise plus fall internal energy (pJ) of a pin's first power group without a when condition."""
    for kind, argument, attributes, groups in children:
        if kind != "pin" or argument != pin:
            continue
        for group in groups:
            if group[0] != "internal_power" or group[2].get("related_pin", "") != related or "when" in group[2]:
                continue
            parts = {inner[0]: inner for inner in group[3]}
            if "rise_power" not in parts or "fall_power" not in parts:
                fail(f"pin {pin} has no rise and fall power")
            return table_value(parts["rise_power"], slew, load) + table_value(parts["fall_power"], slew, load)
    fail(f"no internal power of pin {pin} related to '{related}'")


def pin_capacitance(children, pin):
    for kind, argument, attributes, _ in children:
        if kind == "pin" and argument == pin:
            return float(attributes["capacitance"])
    fail(f"no pin {pin}")


class GateModel:
    def __init__(self, liberty, cell, slew):
        text = liberty.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        units = {
            "capacitive_load_unit": re.search(r"capacitive_load_unit\s*\(([^)]*)\)", text),
            "voltage_unit": re.search(r'voltage_unit\s*:\s*"?([^";]*)"?\s*;', text),
            "leakage_power_unit": re.search(r'leakage_power_unit\s*:\s*"?([^";]*)"?\s*;', text),
        }
        found = {key: match.group(1).replace(" ", "").lower() if match else None for key, match in units.items()}
        if found != {"capacitive_load_unit": "1,pf", "voltage_unit": "1v", "leakage_power_unit": "1pw"}:
            fail(f"{liberty}: units {found}, expected 1 pF, 1 V and 1 pW")
        self.text = text
        self.slew = slew
        attributes, self.children = liberty_cell(text, cell)
        self.leakage_w = float(attributes["cell_leakage_power"]) * 1e-12
        self.clock_pj = pin_energy(self.children, "CLK", "", slew, 0.0)
        self.gate_pj = pin_energy(self.children, "GATE", "", slew, 0.0) / 2
        self.capacitances = {}

    def flop_clock_capacitance(self, cell):
        if cell not in self.capacitances:
            _, children = liberty_cell(self.text, cell)
            self.capacitances[cell] = pin_capacitance(children, "CLK")
        return self.capacitances[cell]

    def power_w(self, frequency, duty, changes, load):
        output_pj = pin_energy(self.children, "GCLK", "CLK", self.slew, load)
        energy = self.clock_pj + duty * output_pj + changes * self.gate_pj
        return energy * 1e-12 * frequency + self.leakage_w


# Tables

def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def group_name(path, variable):
    name = f"{path}.{variable}" if path else variable
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--loads", type=Path, help="counts written by scripts/gating_loads.py")
    parser.add_argument("--bench", type=Path, help="testbench to count the loads on, with --build")
    parser.add_argument("--build", type=Path, help="build folder for scripts/gating_loads.py")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for the bench")
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/nonexistent"))
                        / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--gate-cell", default="sg13g2_lgcp_1")
    parser.add_argument("--slew", type=float, default=0.1, help="clock and enable transition for the gate (ns)")
    args = parser.parse_args()

    # load counts
    if args.bench:
        if not args.build:
            fail("--bench needs --build")
        args.loads = args.build / "loads.json"
        command = [sys.executable, str(ROOT / "scripts/gating_loads.py"), "--bench", str(args.bench), "--design",
                   str(args.design), "--root", str(args.root), "--build", str(args.build), "--out", str(args.loads),
                   "--clock", args.clock] + [f"--plusarg={plusarg}" for plusarg in args.plusarg]
        if subprocess.run(command, stdout=sys.stderr).returncode != 0:
            fail("scripts/gating_loads.py failed")
    if not args.loads:
        fail("give --loads or --bench")
    instances = args.signoff_dir / "power" / "instances.tsv"
    activity = args.signoff_dir / "activity" / "activity.tcl"
    for path in (instances, activity, args.loads, args.liberty):
        if not path.is_file():
            fail(f"missing {path}")
    loads = json.loads(args.loads.read_text())
    if loads["clock"] != args.clock:
        fail(f"{args.loads} counts {loads['clock']}, not {args.clock}")
    cycles = loads["window_cycles"]
    rates = read_activity(activity)
    if args.clock not in rates:
        fail(f"no activity for the clock port {args.clock}")
    clock_rate = rates[args.clock]
    frequency = clock_rate / 2
    gate = GateModel(args.liberty, args.gate_cell, args.slew)

    # output names of every RTL register bit
    registers = loads["registers"]
    owner = {}
    for number, register in enumerate(registers):
        for bit, names in enumerate(register["names"]):
            for name in names:
                if owner.get(name, (number, bit)) != (number, bit):
                    fail(f"wire {name} names two registers")
                owner[name] = (number, bit)

    # flip-flops of the netlist
    flops = defaultdict(list)
    spares = {"count": 0, "power": 0.0}
    untraced = defaultdict(int)
    untraced_free = []
    other_clock = defaultdict(int)
    with instances.open() as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "internal_w", "total_w"} <= set(reader.fieldnames):
            fail(f"{instances}: header lacks instance, cell, internal_w or total_w")
        for row in reader:
            if not REGISTER_CELL.match(row["cell"]):
                continue
            name = row["instance"]
            clock_pin, q_pin = f"{name}.CLK", f"{name}.Q"
            if clock_pin not in rates or q_pin not in rates:
                fail(f"no activity for {clock_pin} or {q_pin}")
            try:
                internal = float(row["internal_w"]) * 1e3
            except ValueError:
                fail(f"{instances}: unparsed power of {name}")
            clock_share = rates[clock_pin] / clock_rate
            if SPARE.match(name):
                spares["count"] += 1
                spares["power"] += internal
                continue
            wire = re.sub(r"\$_.*$", "", name)
            if wire not in owner:
                if clock_share > 0.99:
                    untraced_free.append(name)
                else:
                    untraced[re.sub(r"\[\d+\]", "[*]", wire)] += 1
                continue
            number, _ = owner[wire]
            register = registers[number]
            if not register["free_running"]:
                other_clock[group_name(register["path"], register["variable"])] += 1
                continue
            if clock_share < 0.99:
                fail(f"{name} is on the free-running {args.clock} in the RTL but its clock pin toggles at "
                     f"{clock_share:.3f} of the port's rate")
            flops[number].append({"cell": row["cell"], "internal": internal, "q": rates[q_pin] / frequency,
                                  "clock": clock_share, "enabled": "$_DFFE_" in name})
    if untraced_free:
        fail(f"{len(untraced_free)} flip-flops on the free-running {args.clock} not traced to an RTL register:\n  "
             + "\n  ".join(untraced_free[:40]))
    if not flops:
        fail(f"no flip-flop of {instances} traced to a register on {args.clock}")

    # groups, with one gate for each instance of a register
    groups = defaultdict(lambda: {"bits": 0, "power": 0.0, "q": 0.0, "clock": 0.0, "loads": 0.0, "enabled": 0,
                                  "condition": None, "instances": {}})
    unlisted = []
    for number, register in enumerate(registers):
        if not register["free_running"]:
            continue
        name = group_name(register["path"], register["variable"])
        if number not in flops:
            unlisted.append(name)
            continue
        condition = register["condition"]
        if condition is None:
            fail(f"no load condition for {register['path']}.{register['variable']}")
        lines = condition["lines"] or [register["line"]]
        where = f"{Path(register['file']).name}:{','.join(str(line) for line in lines)}"
        group = groups[name]
        if group["condition"] not in (None, (condition["always"], condition["text"], where)):
            fail(f"group {name} has two load conditions")
        group["condition"] = (condition["always"], condition["text"], where)
        members = flops[number]
        power = sum(member["internal"] for member in members)
        duty = register["loads"] / cycles
        group["bits"] += len(members)
        group["power"] += power
        group["q"] += sum(member["q"] for member in members)
        group["clock"] += sum(member["clock"] for member in members)
        group["loads"] += duty * len(members)
        group["enabled"] += sum(member["enabled"] for member in members)
        instance = group["instances"].setdefault(register["path"], {"power": 0.0, "load": 0.0, "duty": duty,
                                                                    "changes": register["changes"] / cycles})
        instance["power"] += power
        instance["load"] += sum(gate.flop_clock_capacitance(member["cell"]) for member in members)
    for group in groups.values():
        group["saving"] = 0.0
        if not group["condition"][0]:
            for instance in group["instances"].values():
                gate_mw = gate.power_w(frequency, instance["duty"], instance["changes"], instance["load"]) * 1e3
                group["saving"] += instance["power"] * (1 - instance["duty"]) - gate_mw

    # report
    print(f"Loads counted on {loads['bench']} (+test={loads['test']}), window {loads['figures']['workload_start_ns']} "
          f"to {loads['figures']['workload_end_ns']} ns, {cycles} edges of {args.clock}. Power from {instances}.")
    print(f"Saving per instance = flip-flop internal power x (1 - load duty) - gate power, typical corner. Gate "
          f"{args.gate_cell} from {args.liberty.name}: {gate.clock_pj:.4f} pJ on CLK each cycle, GCLK on enabled "
          f"cycles and GATE at each enable change at {args.slew} ns transition, {frequency / 1e6:.2f} MHz.")
    print()
    gated = sorted((name for name, group in groups.items() if not group["condition"][0]),
                   key=lambda name: -groups[name]["saving"])
    rows = [("group", "load enable (file:line)", "bits", "load duty", "Q toggles", "clock activity",
             "power (mW)", "saving (mW)")]
    for name in gated:
        group = groups[name]
        _, text, where = group["condition"]
        bits = group["bits"]
        rows.append((f"``{name}``", f"``{text}`` {where}", str(bits), f"{group['loads'] / bits:.4f}",
                     f"{group['q'] / bits:.4f}", f"{group['clock'] / bits:.2f}", f"{group['power']:.3f}",
                     f"{group['saving']:.3f}"))
    print(rst_table(rows))
    total = sum(groups[name]["saving"] for name in gated if groups[name]["saving"] > 0)
    print()
    print(f"{len(gated)} groups with a load enable, {sum(groups[n]['bits'] for n in gated)} flip-flops, "
          f"{sum(groups[n]['power'] for n in gated):.3f} mW; positive savings add up to {total:.3f} mW.")

    idle = [name for name in gated if groups[name]["loads"] == 0]
    print()
    print("Never loaded in the window: " + (", ".join(f"``{name}``" for name in idle) if idle else "none") + ".")

    always = sorted((name for name, group in groups.items() if group["condition"][0]),
                    key=lambda name: -groups[name]["power"])
    print()
    print("No load enable, loaded on every edge:")
    print()
    rows = [("group", "always_ff (file:line)", "bits", "Q toggles", "clock activity", "power (mW)",
             "synthesis enable bits")]
    for name in always:
        group = groups[name]
        bits = group["bits"]
        rows.append((f"``{name}``", group["condition"][2], str(bits), f"{group['q'] / bits:.4f}",
                     f"{group['clock'] / bits:.2f}", f"{group['power']:.3f}", str(group["enabled"])))
    print(rst_table(rows))
    print()
    print(f"{len(always)} groups without a load enable, {sum(groups[n]['bits'] for n in always)} flip-flops, "
          f"{sum(groups[n]['power'] for n in always):.3f} mW.")
    print()
    print(f"Spare flip-flops on {args.clock}: {spares['count']}, {spares['power']:.3f} mW.")
    if unlisted:
        print(f"Registers on {args.clock} with no flip-flop in the netlist: "
              + ", ".join(f"``{name}``" for name in sorted(set(unlisted))) + ".")
    print(f"Flip-flops on other or gated clocks: {sum(other_clock.values())} traced to their RTL register, "
          f"{sum(untraced.values())} not traced"
          + (" (" + ", ".join(f"``{name}`` {count}" for name, count in sorted(untraced.items())) + ")"
             if untraced else "") + ".")


if __name__ == "__main__":
    main()
