#!/usr/bin/env python3
"""Power of one sign-off run by unit and by kind, as two RST tables.

Run as: python3 scripts/power_breakdown.py SIGNOFF_DIR [--odb FINAL.odb]
The layout defaults to the one that the power check read, SIGNOFF_DIR/layout/final.odb.
"""
import argparse
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

# Units by RTL module. RTL clock gates (dm_clock_gate) stay with the unit that holds them.
MODULE_UNITS = {
    "dm_loader": "loader",
    "dm_bank": "bank",
    "dm_vstage": "vstage",
    "dm_window": "window",
    "dm_timing": "timing",
    "dm_harray": "harray",
    "dm_gray": "gray",
    "dm_apply": "apply",
    "dm_regfile": "registers",
    "dm_cfg_cdc": "registers",
    "dm_reset_sync": "resets",
}

BANKS = 5
UNIT_ROWS = [
    ("loader", "knot loader"),
    *[(f"bank{b}", f"bank {b} logic") for b in range(BANKS)],
    *[(f"bank{b} macros", f"bank {b} macros") for b in range(BANKS)],
    ("vstage", "vertical stage"),
    ("window", "window"),
    ("timing", "video timing and sync delay line"),
    ("harray", "horizontal array"),
    ("gray", "gray stage"),
    ("apply", "apply and clip"),
    ("registers", "register file and configuration crossing"),
    ("resets", "reset synchronizers"),
]
INSERTED_ROWS = [
    ("clock", "clock trees"),
    ("spares", "spare cells"),
    ("repair", "flow: repair buffers"),
    ("hold", "flow: hold buffers"),
    ("ports", "flow: port buffers"),
    ("ties", "flow: tie cells"),
    ("diodes", "flow: antenna diodes"),
    ("filler", "flow: filler cells"),
]
ROWS = UNIT_ROWS + INSERTED_ROWS + [("other", "other")]
UNITS = {key for key, _ in UNIT_ROWS if not key.endswith("macros")}

SYNTH_NAME = re.compile(r"^_\d+_$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkinv|clkload|clkgate|delaybuf|sram_clock_buffer)_")
REPAIR_NAMES = re.compile(r"^((fanout|wire|rebuffer|load_slew|max_cap|split)\d+|electrical_buffer_\d+)$")
HOLD_NAMES = re.compile(r"^hold\d+$")
PORT_NAMES = re.compile(r"^(input|output)\d+$")
SCAN_AND_CLOCK_PINS = {"SCD", "SCE", "CLK"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(2)


# Inside openroad -python: every instance with its signal pins
def dump_layout(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    with open(out_path, "w") as channel:
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            channel.write(f"inst\t{name}\t{inst.getMaster().getName()}\t{inst.getSourceType()}\n")
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                direction = "out" if iterm.isOutputSignal() else "in"
                net_name = net.getName().replace("\\", "")
                channel.write(f"pin\t{name}\t{iterm.getMTerm().getName()}\t{direction}\t{net_name}\t"
                              f"{net.getSigType()}\n")
        channel.write("end\n")


def read_layout(odb_path):
    if not odb_path.is_file():
        fail(f"missing {odb_path}")
    with tempfile.TemporaryDirectory() as scratch:
        dump = Path(scratch) / "layout.tsv"
        command = ["openroad", "-python", "-exit", "-no_splash", __file__, "--dump", str(odb_path), str(dump)]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except FileNotFoundError:
            fail("openroad is not installed")
        if result.returncode != 0 or not dump.is_file():
            fail(f"openroad could not read {odb_path}: {(result.stdout + result.stderr)[-600:]}")
        lines = dump.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"the layout dump of {odb_path} is incomplete")
    cells = {}
    pins = defaultdict(list)
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "inst" and len(fields) == 4:
            cells[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "pin" and len(fields) == 6:
            pins[fields[1]].append(tuple(fields[2:]))
        else:
            fail(f"layout dump line {number}: unparsed: {line[:120]}")
    return cells, pins


def read_instances(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = {}
    with path.open() as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()[:120]}")
            if abs(internal + switching + leakage - total) > 1e-4 * abs(total) + 1e-12:
                fail(f"{path}:{number}: unparsed line, total is not the sum of its parts: {line.rstrip()[:120]}")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} is given twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_report(path):
    if not path.is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")
        return report.get("name", path.parent.name), {key: float(figures[key]) for key in keys}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: a power figure is missing ({error})")


# RTL hierarchy: ports, declarations, plain assigns and instances of each module, by generate scope
def read_rtl():
    design = json.loads((ROOT / "design.json").read_text())
    bodies = {}
    for file in design["files"]:
        text = re.sub(r"//.*", "", (ROOT / file).read_text())
        text = re.sub(r"\bfunction\b.*?\bendfunction\b", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    modules = {}
    for name, body in bodies.items():
        split = body.index(");")
        ports = {}
        for line in body[:split].splitlines():
            port = re.match(r"\s*(input|output|inout)\b.*?(\w+)\s*,?\s*$", line)
            if port:
                ports[port.group(2)] = port.group(1)
        modules[name] = {"ports": ports, "body": body[split + 2:]}
    for module in modules.values():
        module["genvars"] = set(re.findall(r"\bgenvar\s+(\w+)", module["body"]))
        read_body(module, modules)
    return design["top"], modules


def read_body(module, modules):
    token = re.compile(r"\b(begin)\b(?:\s*:\s*(\w+))?|\b(end)\b|\bassign\s+([^;]*);"
                       r"|^[ \t]*(?:logic|wire|reg)\b([^;]*);|^[ \t]*(\w+)[ \t]*(?:#[ \t]*\(|\w+[ \t]*\()", re.M)
    body = module["body"]
    module.update(declarations=[], assigns=[], instances=[])
    scopes = []
    position = 0
    while (match := token.search(body, position)):
        position = match.end()
        scope = tuple(label for label in scopes if label)
        if match.group(1):
            line = body[body.rfind("\n", 0, match.start()) + 1:match.start()]
            loop = re.match(r"\s*(end\s+else\s+)?for\b", line)
            label = match.group(2)
            scopes.append(f"{label}[*]" if label and loop else label)
        elif match.group(3):
            if scopes:
                scopes.pop()
        elif match.group(4) is not None:
            target, _, source = match.group(4).partition("=")
            if re.fullmatch(r"\s*\w+\s*", target):
                sources = [name for name in identifiers(source) if name not in module["genvars"]]
                module["assigns"].append((scope, target.strip(), sources))
        elif match.group(5) is not None:
            for name in identifiers(match.group(5)):
                if name not in ("signed", "unsigned"):
                    module["declarations"].append((scope, name))
        elif match.group(6) not in modules:
            position = match.end(6)
        else:
            end = body.index(");", match.start())
            rest = body[match.end(6):end + 1].lstrip()
            if rest.startswith("#"):
                rest = rest[closing(rest, rest.index("(")):]
            inst = re.match(r"\s*(\w+)\s*\(", rest)
            connections = re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", rest[inst.end():])
            module["instances"].append({"module": match.group(6), "scope": scope, "name": inst.group(1),
                                        "connections": {port: [name for name in identifiers(text)
                                                               if name not in module["genvars"]]
                                                        for port, text in connections}})
            position = end + 2


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    fail("unbalanced parentheses in the RTL")


def identifiers(expression):
    """Names that an expression reads, leaving out indices, widths and sized constants."""
    while re.search(r"\[[^\[\]]*\]", expression):
        expression = re.sub(r"\[[^\[\]]*\]", "", expression)
    expression = re.sub(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\w+'\(", " ", expression)
    return sorted({name for name in re.findall(r"\b[A-Za-z_]\w*\b", expression) if not name.isupper()})


def same_scope(pattern, parts):
    if len(pattern) != len(parts):
        return False
    for label, part in zip(pattern, parts):
        if label.endswith("[*]"):
            if not re.fullmatch(re.escape(label[:-3]) + r"\[\d+\]", part):
                return False
        elif label != part:
            return False
    return True


def declared_scope(module, scope, name):
    for depth in range(len(scope), 0, -1):
        if any(declared == name and same_scope(pattern, scope[:depth])
               for pattern, declared in module["declarations"]):
            return scope[:depth]
    return ()


def resolve(top, modules, name):
    """Unit of the RTL instance that drives a register or net name, or None for glue logic.

    Yosys names a flattened net after the first of its aliases in alphabetical order, so a name can
    belong to a module that only reads the net (gen_bank[0].u_bank.wr_data is the loader's register).
    The name is followed through input ports, plain assigns and output ports to the logic that drives it.
    """
    parts = re.findall(r"[^.\[\]]+(?:\[[^\]]*\])*", REGISTER_SUFFIX.sub("", name))
    frames = [(top, None, ())]
    while len(parts) > 1:
        module = modules[frames[-1][0]]
        for inst in module["instances"]:
            length = len(inst["scope"]) + 1
            if len(parts) > length and same_scope(inst["scope"], tuple(parts[:length - 1])) \
                    and parts[length - 1] == inst["name"]:
                frames.append((inst["module"], inst, tuple(parts[:length])))
                parts = parts[length:]
                break
        else:
            break
    scope = tuple(parts[:-1])
    net = re.sub(r"\[.*", "", parts[-1])

    for _ in range(100):
        module_name, inst, path = frames[-1]
        module = modules[module_name]

        # input port: the net of the instance's connection in the parent
        if not scope and module["ports"].get(net) == "input":
            if inst is None:
                return None
            sources = inst["connections"].get(net, [])
            frames.pop()
            if len(sources) != 1:
                break
            scope = declared_scope(modules[frames[-1][0]], path[:-1], sources[0])
            net = sources[0]
            continue

        # plain assign of one net
        alias = [sources for pattern, target, sources in module["assigns"]
                 if target == net and same_scope(pattern, scope)]
        if alias:
            if len(alias[0]) != 1:
                break
            net = alias[0][0]
            scope = declared_scope(module, scope, net)
            continue

        # output port of a child instance
        for child in module["instances"]:
            if not same_scope(child["scope"], scope):
                continue
            ports = [port for port, sources in child["connections"].items()
                     if sources == [net] and modules[child["module"]]["ports"].get(port) == "output"]
            if ports:
                frames.append((child["module"], child, scope + (child["name"],)))
                scope = ()
                net = ports[0]
                break
        else:
            break
    return frame_unit(frames)


def frame_unit(frames):
    for module, _, path in frames:
        if module not in MODULE_UNITS:
            continue
        unit = MODULE_UNITS[module]
        if unit != "bank":
            return unit
        for part in path:
            index = re.search(r"\[(\d+)\]$", part)
            if index:
                return f"bank{index.group(1)}"
        return None
    return None


# Cells that the flow inserted, by kind
def inserted_kind(name, cell, source, drives_clock):
    if cell.startswith(("sg13g2_fill", "sg13g2_decap")) or source == "DIST":
        return "filler"
    if name.startswith("spare_"):
        return "spares"
    if cell.startswith("sg13g2_antenna"):
        return "diodes"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    if drives_clock and (source == "TIMING" or CLOCK_NAMES.match(name)):
        return "clock"
    if HOLD_NAMES.match(name):
        return "hold"
    if PORT_NAMES.match(name):
        return "ports"
    if source == "TIMING" or REPAIR_NAMES.match(name):
        return "repair"
    return None


def attribute(instances, cells, pins, top, modules):
    sinks = defaultdict(list)
    drivers = defaultdict(list)
    for inst, inst_pins in pins.items():
        for _, direction, net, _ in inst_pins:
            (drivers if direction == "out" else sinks)[net].append(inst)

    net_units = {}

    def net_unit(net):
        if net not in net_units:
            net_units[net] = None if SYNTH_NAME.match(net) else resolve(top, modules, net)
        return net_units[net]

    # by kind, then by name
    row_of = {}
    for name, (cell, *_) in instances.items():
        source = cells[name][1]
        drives_clock = any(direction == "out" and sig_type == "CLOCK"
                           for _, direction, _, sig_type in pins.get(name, []))
        kind = inserted_kind(name, cell, source, drives_clock)
        if kind is not None:
            row_of[name] = kind
        elif cell.startswith("RM_"):
            unit = resolve(top, modules, name)
            row_of[name] = f"{unit} macros" if unit and unit.startswith("bank") else "other"
        elif not SYNTH_NAME.match(name) and (unit := resolve(top, modules, name)):
            row_of[name] = unit

    # Logic without a unit of its own name takes the unit of the net that it drives. Failing that it takes
    # the unit that most of its loads belong to, seen through other such logic and the repair buffers, and
    # failing that the unit that most of its inputs come from.
    passing = {name for name, row in row_of.items() if row in ("repair", "hold", "ports")}

    def open_cell(name):
        return name not in row_of or name in passing

    memo = {}

    def forward(start):
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            outputs = [net for _, direction, net, _ in pins.get(name, []) if direction == "out"]
            named = Counter(net_unit(net) for net in outputs if net_unit(net))
            if named:
                memo[name] = named
                continue
            loads = [sink for net in outputs for sink in sinks[net]]
            if not expanded:
                active.add(name)
                stack.append((name, True))
                stack.extend((sink, False) for sink in loads
                             if open_cell(sink) and sink not in memo and sink not in active)
                continue
            votes = Counter()
            for sink in loads:
                if open_cell(sink):
                    if memo.get(sink):
                        votes[winner(memo[sink])] += 1
                elif row_of[sink] in UNITS:
                    votes[row_of[sink]] += 1
            memo[name] = votes
            active.discard(name)
        return memo[start]

    def backward(start):
        seen = {start}
        frontier = [start]
        while frontier:
            votes = Counter()
            following = []
            for name in frontier:
                for _, direction, net, _ in pins.get(name, []):
                    if direction != "in":
                        continue
                    if net_unit(net):
                        votes[net_unit(net)] += 1
                        continue
                    for driver in drivers[net]:
                        if driver in seen:
                            continue
                        seen.add(driver)
                        if open_cell(driver):
                            following.append(driver)
                        elif row_of[driver] in UNITS:
                            votes[row_of[driver]] += 1
            if votes:
                return votes
            frontier = following
        return Counter()

    for name in instances:
        if name in row_of:
            continue
        votes = forward(name) or backward(name)
        row_of[name] = winner(votes) if votes else "other"

    # the unit that each repair, hold and port buffer serves, by the same rule
    served = {}
    for name in passing:
        votes = forward(name) or backward(name)
        served[name] = winner(votes) if votes else "other"
    return row_of, served


def spares_in_use(row_of, cells, pins):
    """Spare cells with an input driven by anything but a tie cell, scan and clock pins aside."""
    drivers = {}
    for inst, inst_pins in pins.items():
        for _, direction, net, _ in inst_pins:
            if direction == "out":
                drivers[net] = inst
    used = []
    for inst, row in row_of.items():
        if row != "spares":
            continue
        for pin, direction, net, sig_type in pins.get(inst, []):
            if direction == "in" and pin not in SCAN_AND_CLOCK_PINS and sig_type != "CLOCK":
                driver = drivers.get(net)
                if driver is None or not cells[driver][0].startswith("sg13g2_tie"):
                    used.append(inst)
                    break
    return sorted(used)


def winner(votes):
    return max(sorted(votes), key=votes.get)


def figure(value, places=3):
    text = f"{value:.{places}f}"
    return text.lstrip("-") if float(text) == 0 else text


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump_layout(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--odb", type=Path, help="the layout that the power check read")
    args = parser.parse_args()

    instances = read_instances(args.signoff_dir / "power" / "instances.tsv")
    name, report = read_report(args.signoff_dir / "report.json")
    cells, pins = read_layout(args.odb or args.signoff_dir / "layout" / "final.odb")
    missing = sorted(set(instances) - set(cells))
    extra = sorted(set(cells) - set(instances))
    if missing or extra:
        fail(f"the power report and the layout differ: {len(missing)} instances only in the report "
             f"({', '.join(missing[:3])}), {len(extra)} only in the layout ({', '.join(extra[:3])})")
    for instance, (cell, *_) in instances.items():
        if cells[instance][0] != cell:
            fail(f"{instance} is {cell} in the power report and {cells[instance][0]} in the layout")
    try:
        top, modules = read_rtl()
    except (OSError, ValueError, KeyError) as error:
        fail(f"the RTL hierarchy could not be read: {error}")
    row_of, served = attribute(instances, cells, pins, top, modules)

    # sums by row and by kind
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    kinds = defaultdict(float)
    counts = defaultdict(Counter)
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        row = row_of[instance]
        for index, value in enumerate((internal, switching, leakage, total)):
            sums[row][index] += value
        group = "macros" if cell.startswith("RM_") else "standard cells"
        kinds[(group, "internal")] += internal
        kinds[(group, "switching")] += switching
        kinds[(group, "leakage")] += leakage
        counts[row]["_N_" if SYNTH_NAME.match(instance) else re.sub(r"\d+", "N", instance).split("_N")[0]] += 1

    total = sum(values[3] for values in sums.values())
    checks = [
        ("sum of the units", total, report["power_mw"], "power_mw"),
        ("sum of the kinds", sum(kinds.values()), report["power_mw"], "power_mw"),
        ("internal", kinds[("standard cells", "internal")] + kinds[("macros", "internal")],
         report["internal_power_mw"], "internal_power_mw"),
        ("switching", kinds[("standard cells", "switching")] + kinds[("macros", "switching")],
         report["switching_power_mw"], "switching_power_mw"),
        ("leakage", kinds[("standard cells", "leakage")] + kinds[("macros", "leakage")],
         report["leakage_power_mw"], "leakage_power_mw"),
        ("macros", sum(sums[f"bank{b} macros"][3] for b in range(BANKS)), report["macro_power_mw"],
         "macro_power_mw"),
    ]
    for label, measured, expected, key in checks:
        if abs(measured - expected) > TOLERANCE_MW:
            fail(f"{label} is {measured:.4f} mW, the report's {key} is {expected:.4f} mW")

    print(f"Power of {name} by unit (mW), from {args.signoff_dir}\n")
    table = [("unit", "internal", "switching", "leakage", "total", "share")]
    for key, label in ROWS:
        internal, switching, leakage, row_total = sums[key]
        table.append((label, figure(internal), figure(switching), figure(leakage, 4), figure(row_total),
                      f"{100 * row_total / total:.1f}%"))
    column_sums = [sum(sums[key][index] for key, _ in ROWS) for index in range(4)]
    table.append(("total", figure(column_sums[0]), figure(column_sums[1]), figure(column_sums[2], 4),
                  figure(column_sums[3]), "100.0%"))
    print(rst_table(table))

    print(f"\nPower of {name} by kind (mW)\n")
    table = [("kind", "power", "share")]
    for group in ("standard cells", "macros"):
        for kind in ("internal", "switching", "leakage"):
            value = kinds[(group, kind)]
            table.append((f"{group}, {kind}", figure(value, 4 if kind == "leakage" else 3),
                          f"{100 * value / total:.1f}%"))
    table.append(("total", figure(sum(kinds.values())), "100.0%"))
    print(rst_table(table))

    print(f"\nThe sums equal the report's power_mw ({report['power_mw']:.3f} mW) and its internal, switching, "
          f"leakage and macro figures within {TOLERANCE_MW} mW.")
    print("\nCells of the rows that the flow added, by name (N for digits):")
    for key, label in INSERTED_ROWS:
        listed = ", ".join(f"{pattern} {count}" for pattern, count in counts[key].most_common(8))
        more = len(counts[key]) - 8
        print(f"  {label}: {listed or 'none'}" + (f" and {more} more patterns" if more > 0 else ""))

    by_unit = Counter()
    for instance, unit in served.items():
        by_unit[unit] += instances[instance][4]
    labels = dict(ROWS)
    print("  flow buffers by the unit that they serve (mW): "
          + ", ".join(f"{labels[unit]} {figure(power)}" for unit, power in by_unit.most_common()
                      if figure(power) != "0.000"))
    gates = [instance for instance, (cell, *_) in instances.items()
             if cell.startswith("sg13g2_slgcp") and row_of[instance] in UNITS]
    print(f"  RTL clock gates, counted with their units: {len(gates)} cells, "
          f"{figure(sum(instances[gate][4] for gate in gates))} mW")
    used = spares_in_use(row_of, cells, pins)
    if used:
        print(f"  spare cells in use, counted with the spares: {', '.join(used)}")

    others = sorted((values[4], instance) for instance, values in instances.items()
                    if row_of[instance] == "other")
    print(f"\nLargest instances in other ({len(others)} in all, {figure(sums['other'][3], 4)} mW):"
          + ("" if others else " none"))
    for power, instance in reversed(others[-10:]):
        print(f"  {instance} {instances[instance][0]} {figure(power, 5)} mW")


if __name__ == "__main__":
    main()
