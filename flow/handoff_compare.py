"""Port timing of each Liberty model against the block's own timing at the same corner."""
import argparse
import fnmatch
import re
import sys
from bisect import bisect_left
from pathlib import Path


def parse_liberty(text):
    """Nested groups as (name, arguments, attributes, children); attribute values keep their quotes off."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            word = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[word] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected {tokens[position]!r} after {word!r}")
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                children.append(group(word, values))
            else:
                attributes[word] = values
                if tokens[position] == ";":
                    position += 1
        position += 1
        return (name, arguments, attributes, children)

    if tokens[1] != "(":
        raise ValueError("no library group")
    position = tokens.index("{") + 1
    return group("library", [tokens[2].strip('"')])


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def pins(library):
    """Every pin of the model's cell, bus bits included, by name."""
    found = {}
    for cell in (child for child in library[3] if child[0] == "cell"):
        stack = list(cell[3])
        while stack:
            node = stack.pop()
            if node[0] == "pin":
                found[node[1][0]] = node
            stack.extend(node[3])
    return found


def arcs(pin, related, timing_type):
    return [child for child in pin[3] if child[0] == "timing"
            and child[2].get("related_pin") == related and child[2].get("timing_type") == timing_type]


def interpolate(table, load):
    values = numbers(table[2]["values"])
    if "index_1" not in table[2]:
        return values[0]
    axis = numbers(table[2]["index_1"])
    index = min(max(bisect_left(axis, load), 1), len(axis) - 1)
    share = (load - axis[index - 1]) / (axis[index] - axis[index - 1])
    return values[index - 1] + share * (values[index] - values[index - 1])


def model_figure(model_pins, ports, clock, kind, load):
    """Worst figure over the ports: setup and hold margins, or clock-to-output at the SDC's load."""
    timing_type = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}[kind]
    tables = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
              "clock_to_output": ("cell_rise", "cell_fall")}[kind]
    figures = []
    for port in ports:
        if port not in model_pins:
            raise ValueError(f"port {port} is missing from the model")
        for arc in arcs(model_pins[port], clock, timing_type):
            for table in arc[3]:
                if table[0] in tables:
                    figures.append(interpolate(table, load))
    if not figures:
        raise ValueError(f"no {timing_type} arc to {clock} on {ports[0]} and the rest of its group")
    return max(figures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view_dir", type=Path)
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--library", default="demura_{corner}.lib", help="model under the view folder, by corner")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns between model and block")
    parser.add_argument("--table", type=Path, help="write the comparison as a reStructuredText table")
    parser.add_argument("--expect-failure", action="store_true",
                        help="exit 0 only if the model disagrees with the block, as one without derates must")
    arguments = parser.parse_args()

    # Checks are held to the block's derated figures and delays to its nominal ones,
    # since the chip derates a delay arc like any cell's but never a check
    held_to = {"setup": "ocv", "hold": "ocv", "clock_to_output": "nominal"}
    rows = []
    faults = []
    for corner in arguments.corners:
        sdc = (arguments.view_dir / f"demura_func_{corner}.sdc").read_text()
        load = float(re.search(r"^set_load (\S+) \[all_outputs\]", sdc, re.M).group(1))
        library = parse_liberty((arguments.view_dir / arguments.library.format(corner=corner)).read_text())
        model_pins = pins(library)
        block = {}
        for line in (arguments.view_dir / "work" / f"block_timing_{corner}.tsv").read_text().splitlines():
            derating, group, kind, value, clock, ports = line.split("\t")
            block[(derating, group, kind)] = float(value)
            block[(group, "ports")] = (clock, ports.split())
        for derating, group, kind in [key for key in block if key[0] == "nominal" and key[2] in held_to]:
            clock, ports = block[(group, "ports")]
            model = model_figure(model_pins, ports, clock, kind, load)
            nominal = block[("nominal", group, kind)]
            with_ocv = block[("ocv", group, kind)]
            target, basis = (with_ocv, "5% OCV") if held_to[kind] == "ocv" else (nominal, "nominal")
            rows.append((corner, group, kind, model, nominal, with_ocv, basis))
            if abs(model - target) > arguments.tolerance:
                faults.append(f"{corner} {group} {kind}: model {model:.3f} ns, block {target:.3f} ns ({basis})")
    if not rows:
        raise ValueError("no figure to compare")

    header = ("corner", "ports", "figure", "model (ns)", "block, nominal (ns)", "block, 5% OCV (ns)", "held to")
    widths = [max(len(header[k]), *(len(f"{row[k]:.3f}" if isinstance(row[k], float) else row[k]) for row in rows))
              for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)), rule]
    for row in rows:
        cells = [f"{cell:.3f}" if isinstance(cell, float) else cell for cell in row]
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    if arguments.table:
        arguments.table.write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(f"FAIL: {fault}")
    if arguments.expect_failure:
        if not faults:
            print(f"FAIL: {arguments.library} agrees with the block, but it must not")
            sys.exit(1)
        print(f"{arguments.library} fails the comparison as expected ({len(faults)} of {len(rows)} figures)")
        return
    if faults:
        sys.exit(1)
    print(f"model and block agree within {arguments.tolerance * 1000:.0f} ps at {', '.join(arguments.corners)}")


if __name__ == "__main__":
    main()
