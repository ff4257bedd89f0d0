#!/usr/bin/env python3
"""Writes the released synthesis with the metal-only change applied: the spare mux on the valid flag."""
import argparse
import json
import re
import sys


def escaped(name):
    """A Verilog escaped identifier as Yosys writes it, or the plain name."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def instance_span(text, name):
    start = text.find(f" {escaped(name)} (")
    if start < 0 or text.find(f" {escaped(name)} (", start + 1) >= 0:
        sys.exit(f"patch_synth: instance {name} found {text.count(f' {escaped(name)} (')} times")
    end = text.find(");", start)
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("change")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.netlist) as stream:
        text = stream.read()
    with open(arguments.change) as stream:
        change = json.load(stream)

    net = escaped(change["net"])
    output = escaped(change["output"])
    if f"wire {net};" not in text or f"wire {escaped(change['select'])};" not in text:
        sys.exit("patch_synth: the valid flag or the select net is not a wire of the netlist")

    # Each load moves from the valid flag to the mux output
    for name, pin in change["loads"]:
        start, end = instance_span(text, name)
        connection = f".{pin}({net})"
        block = text[start:end]
        if block.count(connection) != 1:
            sys.exit(f"patch_synth: {name} has no {connection}")
        text = text[:start] + block.replace(connection, f".{pin}({output})") + text[end:]

    # The mux passes the flag while select is low, and 0 while it is high
    mux = (f"  sg13g2_mux2_2 {escaped(change['spare'])} (\n"
           f"    .A0({net}),\n"
           f"    .A1(1'b0),\n"
           f"    .S({escaped(change['select'])}),\n"
           f"    .X({output})\n"
           f"  );\n")
    if text.count("\nendmodule") != 1:
        sys.exit("patch_synth: the netlist must hold one module")
    text = text.replace("\nendmodule", "\n" + mux + "endmodule", 1)
    first_wire = text.find("\n  wire ")
    if first_wire < 0:
        sys.exit("patch_synth: no wire declarations")
    text = text[:first_wire] + f"\n  wire {output};" + text[first_wire:]
    with open(arguments.output, "w") as stream:
        stream.write(f"// Written by eco/fix/patch_synth.py from {arguments.netlist} and {arguments.change}\n")
        stream.write(text)


if __name__ == "__main__":
    main()
