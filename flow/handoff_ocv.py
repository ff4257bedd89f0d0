"""Setup and hold checks of a timing model moved to the block's derated figures, port by port, and the output
pins' capacitance set to zero.

OpenSTA's model gives each output pin the capacitance of the block's own pin, while its clock-to-output tables,
indexed by the load outside the block, already carry the block's output wire and pin. A reader counts the
pin's capacitance into the load as well, which read the earliest APB output of release 2.0's base 12.6 ps late
(0.0031 pF on top of the SDC's 0.010 pF), so the output pins carry no capacitance in the delivered model."""
import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^(\w+)\s*\(((?:"[^"]*"|[^"(){}])*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*("[^"]*"|[^\s";]+)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\(((?:"[^"]*"|[^"()])*)\)\s*;$')

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = {"rising_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
COMMENT = "setup and hold checks carry the block's on-chip variation (flow/handoff_ocv.py)"


class Group:
    def __init__(self, name, arguments, line):
        self.name = name
        self.arguments = [word.strip().strip('"') for word in arguments.split(",")] if arguments.strip() else []
        self.line = line
        self.attributes = {}
        self.complex = []
        self.children = []


def parse(lines):
    """Groups, simple and complex attributes of OpenSTA's Liberty writer, one statement a line."""
    stack = []
    root = None
    for number, text in enumerate(lines):
        line = text.strip()
        if not line:
            continue
        if root is not None and not stack:
            raise ValueError(f"line {number + 1}: text after the library group")
        if match := GROUP.match(line):
            group = Group(match.group(1), match.group(2), number)
            if stack:
                stack[-1].children.append(group)
            elif group.name == "library":
                root = group
            else:
                raise ValueError(f"line {number + 1}: {group.name} outside the library group")
            stack.append(group)
        elif line == "}":
            if not stack:
                raise ValueError(f"line {number + 1}: unmatched brace")
            stack.pop()
        elif not stack:
            raise ValueError(f"line {number + 1}: statement outside the library group")
        elif match := SIMPLE.match(line):
            if match.group(1) in stack[-1].attributes:
                raise ValueError(f"line {number + 1}: {match.group(1)} given twice")
            stack[-1].attributes[match.group(1)] = (match.group(2).strip('"'), number)
        elif match := COMPLEX.match(line):
            stack[-1].complex.append((match.group(1), match.group(2), number))
        else:
            raise ValueError(f"line {number + 1}: cannot read {line!r}")
    if root is None or stack:
        raise ValueError("no complete library group")
    return root


def read_checks(path):
    """Block figures by (derating, port, clock, kind, transition)."""
    figures = {}
    for number, line in enumerate(path.read_text().splitlines()):
        fields = line.split("\t")
        if (len(fields) != 6 or fields[0] not in ("ocv", "nominal") or fields[3] not in ("setup", "hold")
                or fields[4] not in ("rise", "fall")):
            raise ValueError(f"{path}:{number + 1}: cannot read {line!r}")
        key = tuple(fields[:5])
        if key in figures:
            raise ValueError(f"{path}:{number + 1}: {' '.join(key)} given twice")
        figures[key] = float(fields[5])
    if not figures:
        raise ValueError(f"{path} is empty")
    return figures


def timing_groups(cell):
    """Timing groups of the cell with their pin's name, bus bits included."""
    for group in cell.children:
        if group.name == "pin":
            pins = [group]
        elif group.name == "bus":
            pins = group.children
        else:
            raise ValueError(f"line {group.line + 1}: unknown group {group.name} in the cell")
        for pin in pins:
            if pin.name != "pin" or len(pin.arguments) != 1:
                raise ValueError(f"line {pin.line + 1}: {pin.name} in a bus is not a named pin")
            for timing in pin.children:
                if timing.name != "timing":
                    raise ValueError(f"line {timing.line + 1}: unknown group {timing.name} in pin {pin.arguments[0]}")
                yield pin.arguments[0], timing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path, help="the model as write_timing_model wrote it")
    parser.add_argument("checks", type=Path, help="the block's setup and hold per port, nominal and derated")
    parser.add_argument("output", type=Path)
    parser.add_argument("--agreement", type=float, default=0.001,
                        help="ns between a check of the model and the block's nominal figure")
    arguments = parser.parse_args()

    lines = arguments.model.read_text().splitlines()
    library = parse(lines)
    figures = read_checks(arguments.checks)
    cells = [child for child in library.children if child.name == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the model, expected one")
    if "comment" not in library.attributes:
        raise ValueError("the library has no comment attribute")
    lines[library.attributes["comment"][1]] = f'  comment : "{COMMENT}";'

    used = set()
    shifts = {}
    for pin, timing in timing_groups(cells[0]):
        timing_type = timing.attributes.get("timing_type", (None,))[0]
        if timing_type in DELAYS:
            continue
        if timing_type not in CHECKS:
            raise ValueError(f"line {timing.line + 1}: timing_type {timing_type} on {pin} is not a known check or delay")
        kind = CHECKS[timing_type]
        if set(timing.attributes) != {"related_pin", "timing_type"} or timing.complex:
            raise ValueError(f"line {timing.line + 1}: unexpected attributes in the {kind} arc of {pin}")
        clock = timing.attributes["related_pin"][0]
        if not timing.children:
            raise ValueError(f"line {timing.line + 1}: {kind} arc of {pin} without a table")
        for table in timing.children:
            if table.name not in CONSTRAINTS or table.arguments != ["scalar"] or table.children or table.attributes:
                raise ValueError(f"line {table.line + 1}: {table.name}({','.join(table.arguments)}) in the {kind} arc "
                                 f"of {pin} is not a scalar constraint")
            if len(table.complex) != 1 or table.complex[0][0] != "values":
                raise ValueError(f"line {table.line + 1}: {table.name} of {pin} without one values line")
            _, text, number = table.complex[0]
            value = float(text.strip().strip('"'))
            transition = CONSTRAINTS[table.name]
            key = (pin, clock, kind, transition)
            if ("nominal", *key) not in figures or ("ocv", *key) not in figures:
                raise ValueError(f"no block figure for the {transition} {kind} check of {pin} at {clock}")
            nominal = figures[("nominal", *key)]
            derated = figures[("ocv", *key)]
            if abs(value - nominal) > arguments.agreement:
                raise ValueError(f"{transition} {kind} of {pin} at {clock}: model {value:.5f} ns, "
                                 f"block {nominal:.5f} ns without derates")
            used.add(key)
            shifts[key] = derated - nominal
            indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
            lines[number] = f'{indent}values("{value + derated - nominal:.5f}");'

    # Output pins: no capacitance of their own, since the delay tables hold it (see the docstring)
    outputs = 0
    for group in cells[0].children:
        for pin in ([group] if group.name == "pin" else group.children if group.name == "bus" else []):
            if pin.attributes.get("direction", (None,))[0] != "output":
                continue
            if "capacitance" not in pin.attributes:
                raise ValueError(f"line {pin.line + 1}: output pin {pin.arguments[0]} without a capacitance")
            number = pin.attributes["capacitance"][1]
            indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
            lines[number] = f"{indent}capacitance : 0.0000;"
            outputs += 1
    if outputs == 0:
        raise ValueError("no output pin in the model")

    measured = {key[1:] for key in figures}
    if measured - used:
        missing = sorted(measured - used)
        raise ValueError(f"{len(missing)} block checks have no arc in the model, first {' '.join(missing[0])}")
    arguments.output.write_text("\n".join(lines) + "\n")

    for kind in ("setup", "hold"):
        for clock in sorted({key[1] for key in shifts}):
            values = [shift for key, shift in shifts.items() if key[1] == clock and key[2] == kind]
            if values:
                print(f"{kind} at {clock}: {len(values)} tables moved by {min(values):+.5f} to {max(values):+.5f} ns")
    print(f"{arguments.output}: {len(shifts)} check tables at the block's derated figures, "
          f"{outputs} output pins without capacitance")


if __name__ == "__main__":
    try:
        main()
    except ValueError as fault:
        print(f"handoff_ocv: {fault}", file=sys.stderr)
        sys.exit(1)
