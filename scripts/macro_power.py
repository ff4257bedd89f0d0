#!/usr/bin/env python3
"""SRAM power of a sign-off run from the workload's access counts, and the sign-off total corrected with it."""

import argparse
import itertools
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BANKS = 5
MACROS = [(f"gen_bank[{bank}].u_bank.{half}.u_macro", bank, cell)
          for bank in range(BANKS)
          for half, cell in (("u_low", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
                             ("u_high", "RM_IHPSG13_1P_512x16_c2_bm_bist"))]
LIBERTIES = ["macro0.lib", "macro1.lib"]

# Clock-pin states by (A_MEN, A_WEN, A_REN). The wrapper drives A_MEN = A_REN | A_WEN and never both
# enables together, so these three are the only states that occur.
STATES = {"read": (1, 0, 1), "write": (1, 1, 0), "idle": (0, 0, 0)}
STATE_PINS = ("A_MEN", "A_WEN", "A_REN")

# Bench counts against the activity duties
COUNT_SLACK = 2
COUNT_SHARE = 0.01


class InputError(Exception):
    pass


# Boolean expressions of Liberty `when` attributes
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'&|*+^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take() if peek() is not None else None
        if token == "!":
            inner = unary()
            node = lambda values: not inner(values)
        elif token == "(":
            node = alternatives()
            if take() != ")":
                raise ValueError
        elif token in ("0", "1"):
            node = lambda values, constant=token == "1": constant
        elif token and re.fullmatch(r"[A-Za-z_][\w\[\]\.]*", token):
            node = lambda values, name=token: bool(values[name])
        else:
            raise ValueError
        while peek() == "'":
            take()
            node = lambda values, inner=node: not inner(values)
        return node

    def conjunction():
        node = unary()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            right = unary()
            node = lambda values, left=node, right=right: left(values) and right(values)
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            node = lambda values, left=node, right=right: left(values) != right(values)
        return node

    def alternatives():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            right = exclusive()
            node = lambda values, left=node, right=right: left(values) or right(values)
        return node

    try:
        function = alternatives()
        if peek() is not None:
            raise ValueError
    except (ValueError, IndexError):
        raise InputError(f"when expression not understood: {text!r}")
    names = sorted({token for token in tokens if re.fullmatch(r"[A-Za-z_][\w\[\]\.]*", token)})
    return function, names


def block_after(text, start):
    """Body of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise InputError("unbalanced braces")


def scalar_value(group, name, path):
    match = re.search(name + r'\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?\s*([^")]*?)\s*"?\s*\)\s*;?\s*\}', group)
    if not match:
        raise InputError(f"{path}: A_CLK internal_power without a scalar {name}")
    try:
        return float(match.group(1))
    except ValueError:
        raise InputError(f"{path}: A_CLK {name} value not understood: {match.group(1)!r}")


def read_liberty(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as channel:
        text = re.sub(r"/\*.*?\*/", " ", channel.read(), flags=re.S).replace("\\\n", " ")

    cells = re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, expected one")

    # Energy unit of internal power tables: capacitance unit times voltage unit squared
    capacitance = re.search(r'capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*"?(ff|pf)"?\s*\)', text, re.I)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.eE+-]+)(m?V)"', text)
    if not capacitance or not voltage:
        raise InputError(f"{path}: no capacitive_load_unit or voltage_unit")
    farad = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
    volt = float(voltage.group(1)) * {"V": 1.0, "mV": 1e-3}[voltage.group(2)]
    joule = farad * volt * volt

    pin = re.search(r'\bpin\s*\(\s*"?A_CLK"?\s*\)', text)
    if not pin:
        raise InputError(f"{path}: no pin A_CLK")
    body = block_after(text, pin.end())
    groups = []
    for match in re.finditer(r"\binternal_power\s*\(\s*\)", body):
        group = block_after(body, match.end())
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
        if not when:
            raise InputError(f"{path}: A_CLK internal_power without a when state")
        function, names = parse_expression(when.group(1))
        rise = scalar_value(group, "rise_power", path) * joule
        fall = scalar_value(group, "fall_power", path) * joule
        groups.append({"when": " ".join(when.group(1).split()), "function": function, "names": names,
                       "rise": rise, "fall": fall})

    # Each state must be priced by exactly one when that holds in that state alone
    energies = {}
    for state, levels in STATES.items():
        matches = []
        for group in groups:
            if not set(group["names"]) <= set(STATE_PINS):
                continue
            table = [group["function"](dict(zip(STATE_PINS, combination)))
                     for combination in itertools.product((0, 1), repeat=3)]
            if table == [combination == levels for combination in itertools.product((0, 1), repeat=3)]:
                matches.append(group)
        if len(matches) != 1:
            raise InputError(f"{path}: {len(matches)} A_CLK when states for the {state} state "
                             f"({' & '.join(('' if level else '!') + name for name, level in zip(STATE_PINS, levels))}),"
                             f" expected one")
        energies[state] = (matches[0]["rise"] + matches[0]["fall"], matches[0]["when"])
    return cells[0], {"path": path, "energies": energies, "groups": groups}


def read_figures(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    figures = {}
    with open(path, errors="replace") as channel:
        for number, line in enumerate(channel, 1):
            if not line.startswith("FIGURE"):
                continue
            fields = line.split()
            try:
                if len(fields) != 3 or fields[0] != "FIGURE" or fields[1] in figures:
                    raise ValueError
                figures[fields[1]] = float(fields[2])
            except ValueError:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
    return figures


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            # The file ends with the Tcl that applies the table
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
            activity[match.group(1).replace("\\", "")] = (density, duty)
    return activity


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    wanted = {name: cell for name, _, cell in MACROS}
    rows = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                    raise InputError(f"{path}:1: header not understood: {line.strip()}")
                continue
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
            if fields[0] in wanted:
                if fields[0] in rows or fields[1] != wanted[fields[0]]:
                    raise InputError(f"{path}:{number}: second row or wrong cell for {fields[0]}")
                rows[fields[0]] = dict(zip(["internal", "switching", "leakage", "total"], values))
    for name in wanted:
        if name not in rows:
            raise InputError(f"{path}: no row for {name}")
    return rows


def read_goal(config_path):
    goals = []
    seen = set()

    def visit(path):
        if path in seen:
            return
        seen.add(path)
        if not os.path.isfile(path):
            raise InputError(f"missing file {path}")
        try:
            with open(path, "rb") as channel:
                data = tomllib.load(channel)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
        included = data.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            visit(os.path.normpath(os.path.join(ROOT, name)))
        for goal in data.get("goal", []):
            if goal.get("figure") == "power_mw" and "max" in goal:
                goals.append(float(goal["max"]))
        return data

    data = visit(os.path.normpath(os.path.abspath(config_path)))
    if not goals:
        raise InputError(f"{config_path}: no power_mw goal with a max in it or its includes")
    name = data.get("name", os.path.splitext(os.path.basename(config_path))[0])
    return min(goals), name


def read_pending(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    rows = {}
    with open(path) as channel:
        for line in channel:
            if line.strip() and not line.lstrip().startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def independent_duty(group, duties):
    """Duty of a when state with its pins taken as independent, as the power tool takes them."""
    total = 0.0
    for combination in itertools.product((0, 1), repeat=len(group["names"])):
        values = dict(zip(group["names"], combination))
        if group["function"](values):
            weight = 1.0
            for name, level in values.items():
                weight *= duties[name] if level else 1.0 - duties[name]
            total += weight
    return total


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of one configuration")
    parser.add_argument("--config", required=True, help="that configuration (signoff/NAME.toml)")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--key", help="row key in the pending file (default macro_power_NAME)")
    parser.add_argument("--report", action="store_true",
                        help="figures only, with no verdict on the goal (runs beside the sign-off)")
    args = parser.parse_args()

    goal, configuration = read_goal(args.config)
    key = args.key or f"macro_power_{configuration}"
    if ":" in key:
        raise InputError(f"key {key} has a colon, which the sign-off's own rows use")
    pending = read_pending(args.pending)

    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        raise InputError(f"missing file {report_path}")
    try:
        with open(report_path) as channel:
            figures = json.load(channel)["figures"]
        signoff_total = float(figures["power_mw"])
        signoff_macros = float(figures["macro_power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{report_path}: no figures power_mw and macro_power_mw ({error})")

    instances = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    liberties = dict(read_liberty(os.path.join(args.signoff, "power", file_name)) for file_name in LIBERTIES)
    for _, _, cell in MACROS:
        if cell not in liberties:
            raise InputError(f"no Liberty for {cell} in {os.path.join(args.signoff, 'power')}")

    bench = read_figures(os.path.join(args.signoff, "activity", "run.log"))
    wanted = ["workload_start_ns", "workload_end_ns", "workload_clocks", "workload_words", "workload_rows"]
    wanted += [f"workload_bank{bank}_{kind}" for bank in range(BANKS) for kind in ("reads", "writes")]
    for figure in wanted:
        if figure not in bench:
            raise InputError(f"missing FIGURE {figure} in {os.path.join(args.signoff, 'activity', 'run.log')}")
    window_s = (bench["workload_end_ns"] - bench["workload_start_ns"]) * 1e-9
    clocks = bench["workload_clocks"]
    if window_s <= 0 or clocks <= 0:
        raise InputError("empty workload window")

    failures = []

    def compare(what, counted, measured):
        if abs(counted - measured) > max(COUNT_SLACK, COUNT_SHARE * counted):
            failures.append(f"{what}: bench {counted:.0f}, activity {measured:.1f}")

    # Per macro: access energy from the bench counts, the rest as the power tool has it
    rows = []
    reported_sum = 0.0
    computed_sum = 0.0
    for instance, bank, cell in MACROS:
        pins = {}
        for pin in ("A_CLK",) + STATE_PINS:
            if f"{instance}.{pin}" not in activity:
                raise InputError(f"no activity for {instance}.{pin}")
            pins[pin] = activity[f"{instance}.{pin}"]
        reads = bench[f"workload_bank{bank}_reads"]
        writes = bench[f"workload_bank{bank}_writes"]
        if reads + writes > clocks:
            raise InputError(f"bank {bank}: {reads + writes:.0f} accesses in {clocks:.0f} clocks")

        compare(f"clocks at {instance}.A_CLK", clocks, pins["A_CLK"][0] / 2 * window_s)
        compare(f"bank {bank} reads at {instance}.A_REN", reads, pins["A_REN"][1] * clocks)
        compare(f"bank {bank} writes at {instance}.A_WEN", writes, pins["A_WEN"][1] * clocks)
        compare(f"bank {bank} accesses at {instance}.A_MEN", reads + writes, pins["A_MEN"][1] * clocks)

        # The power tool prices every when state of A_CLK by a product of independent pin duties. That
        # figure is rebuilt here, so that the rest of the macro's internal power is kept as the tool has it.
        liberty = liberties[cell]
        duties = {}
        for group in liberty["groups"]:
            for pin in group["names"]:
                if f"{instance}.{pin}" not in activity:
                    raise InputError(f"no activity for {instance}.{pin}")
                duties[pin] = activity[f"{instance}.{pin}"][1]
        tool_clock = pins["A_CLK"][0] * sum((group["rise"] + group["fall"]) / 2 * independent_duty(group, duties)
                                            for group in liberty["groups"])
        row = instances[instance]
        other = row["internal"] - tool_clock
        if other < -1e-3 * row["internal"] - 1e-9:
            raise InputError(f"{instance}: the tool's A_CLK power rebuilt here ({tool_clock * 1e3:.4f} mW) "
                             f"exceeds its internal power ({row['internal'] * 1e3:.4f} mW)")

        energy = liberty["energies"]
        access = (reads * energy["read"][0] + writes * energy["write"][0]
                  + (clocks - reads - writes) * energy["idle"][0]) / window_s
        computed = access + other + row["switching"] + row["leakage"]
        reported_sum += row["total"]
        computed_sum += computed
        rows.append([instance, f"{reads:.0f}", f"{pins['A_REN'][1] * clocks:.1f}", f"{writes:.0f}",
                     f"{pins['A_WEN'][1] * clocks:.1f}", f"{row['total'] * 1e3:.4f}", f"{computed * 1e3:.4f}"])

    if abs(reported_sum * 1e3 - signoff_macros) > 1e-3 * signoff_macros + 1e-6:
        raise InputError(f"the ten macro rows give {reported_sum * 1e3:.4f} mW, the report's macro_power_mw "
                         f"{signoff_macros:.4f} mW")
    corrected = signoff_total - reported_sum * 1e3 + computed_sum * 1e3

    print(f"SRAM power of {args.signoff} from the workload's access counts")
    print(f"(window {window_s * 1e9:.1f} ns, {clocks:.0f} clocks, {bench['workload_words']:.0f} knot words, "
          f"{bench['workload_rows']:.0f} rows; typical-corner Liberty, so the figures are estimates)")
    print()
    for cell, liberty in liberties.items():
        energy = liberty["energies"]
        print(f"``{cell}`` ({liberty['path']}): " + ", ".join(
            f"{state} {energy[state][0] * 1e12:.4f} pJ ({energy[state][1]})" for state in STATES))
    print()
    print("\n".join(table(["instance", "reads", "reads (duty)", "writes", "writes (duty)", "reported mW",
                           "computed mW"], rows)))
    print()
    print("\n".join(table(["figure", "mW"], [
        ["sign-off total", f"{signoff_total:.3f}"],
        ["reported macro power", f"{reported_sum * 1e3:.3f}"],
        ["computed macro power", f"{computed_sum * 1e3:.3f}"],
        ["corrected total", f"{corrected:.3f}"],
        ["goal", f"{goal:.3f}"]])))
    print()
    print(f"FIGURE signoff_power_mw {signoff_total:.4f}")
    print(f"FIGURE reported_macro_power_mw {reported_sum * 1e3:.4f}")
    print(f"FIGURE computed_macro_power_mw {computed_sum * 1e3:.4f}")
    print(f"FIGURE corrected_power_mw {corrected:.4f}")
    print(f"FIGURE power_goal_mw {goal:.4f}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if args.report:
        print(f"REPORT corrected total {corrected:.3f} mW against the goal of {goal:.3f} mW, not judged")
        return 0
    over = corrected > goal
    if over and key in pending:
        print(f"OPEN {key}: corrected total {corrected:.3f} mW over the goal of {goal:.3f} mW")
        return 0
    if over:
        print(f"FAIL {key}: corrected total {corrected:.3f} mW over the goal of {goal:.3f} mW, "
              f"and not listed in {args.pending}")
        return 1
    if key in pending:
        print(f"FAIL {key} is listed in {args.pending} but nothing fails: corrected total {corrected:.3f} mW "
              f"within the goal of {goal:.3f} mW")
        return 1
    print(f"PASS {key}: corrected total {corrected:.3f} mW within the goal of {goal:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR macro_power: {error}")
        sys.exit(2)
