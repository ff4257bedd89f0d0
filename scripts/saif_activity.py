#!/usr/bin/env python3
"""Pin activity over a window from the two SAIF files of flow/workload_main.cpp, as a Tcl activity table.

The start file was opened and closed at the window's start, so each bit's toggle count there is its value at
the start. The window file ran from the start to the end, counting that value once more as a toggle and
giving its duration from time 0. Each line of the table is one pin (INSTANCE.PIN) or top-level net, with its
transitions per second and the share of the window that it was high, in the format that
scripts/macro_power.py and flow/power_estimate.tcl read.
"""

import argparse
import re
import sys

SIGNAL = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


class InputError(Exception):
    pass


def read_saif(path, scope):
    """Bits under scope (a path of instance names), keyed by their path below it, as (T0, T1, TC)."""
    try:
        channel = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    bits = {}
    header = {}
    stack = []
    with channel:
        for number, raw in enumerate(channel, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            match = re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b\s*(.*?)\)?$", line)
            if match and not stack:
                header[match.group(1)] = match.group(2).strip().strip('"')
                continue
            if line.startswith("(INSTANCE "):
                stack.append(line[len("(INSTANCE "):].strip())
                continue
            if line == "(NET":
                stack.append(None)
                continue
            if line == ")":
                if stack:
                    stack.pop()
                continue
            signal = SIGNAL.match(line)
            if not signal or not stack or stack[-1] is not None:
                raise InputError(f"{path}:{number}: line not understood: {line[:120]}")
            instances = [name for name in stack if name is not None]
            if instances[:len(scope)] != scope:
                continue
            below = instances[len(scope):]
            key = tuple(below) + (signal.group(1),)
            if key in bits:
                raise InputError(f"{path}:{number}: second entry for {'/'.join(key)}")
            bits[key] = tuple(int(signal.group(index)) for index in (2, 3, 4))
    for field in ("TIMESCALE", "DURATION"):
        if field not in header:
            raise InputError(f"{path}: no {field}")
    scale = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", header["TIMESCALE"])
    if not scale:
        raise InputError(f"{path}: TIMESCALE not understood: {header['TIMESCALE']}")
    try:
        duration = int(header["DURATION"])
    except ValueError:
        raise InputError(f"{path}: DURATION not understood: {header['DURATION']}")
    return bits, duration, int(scale.group(1)) * UNITS_PS[scale.group(2)]


def unescape(name):
    return name.replace("\\", "")


def tcl_name(name):
    return name.replace("\\", "\\\\").replace("[", "\\[").replace("]", "\\]").replace('"', '\\"').replace("$", "\\$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("window")
    parser.add_argument("--from-ps", type=int, required=True)
    parser.add_argument("--to-ps", type=int, required=True)
    parser.add_argument("--scope", required=True, help="the design's instance path in the trace, such as tb/dut")
    parser.add_argument("--clock", default="clk", help="clock net whose toggles are checked")
    parser.add_argument("--clocks", type=int, help="rising clock edges in the window, from the testbench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    window_ps = args.to_ps - args.from_ps
    if window_ps <= 0:
        raise InputError(f"empty window {args.from_ps} to {args.to_ps} ps")
    start, start_duration, start_unit = read_saif(args.start, scope)
    window, window_duration, window_unit = read_saif(args.window, scope)
    if start_unit != 1.0 or window_unit != 1.0:
        raise InputError("the trace's time unit is not 1 ps")
    if start_duration != args.from_ps:
        raise InputError(f"{args.start}: duration {start_duration}, expected the window's start {args.from_ps}")
    if window_duration != args.to_ps:
        raise InputError(f"{args.window}: duration {window_duration}, expected the window's end {args.to_ps}")
    if not window:
        raise InputError(f"{args.window}: nothing under {args.scope}")
    if set(start) != set(window):
        raise InputError(f"the two files name different bits ({len(start)} and {len(window)})")

    lines = []
    for key in sorted(window):
        low, high, count = window[key]
        start_low, start_high, initial = start[key]
        if low + high != window_duration or start_low + start_high != start_duration or start_high != 0:
            raise InputError(f"{'/'.join(key)}: times do not add up")
        if initial not in (0, 1) or count < initial or high > window_ps:
            raise InputError(f"{'/'.join(key)}: counts do not add up")
        toggles = count - initial
        density = toggles / (window_ps * 1e-12)
        duty = high / window_ps
        # A cell's pins are one level below the design; deeper signals belong to models
        if len(key) > 2:
            continue
        name = ".".join(unescape(part) for part in key)
        lines.append(f'set "::so::activity({tcl_name(name)})" {{{density:.6g} {duty:.6g}}}\n')
        if len(key) == 1 and unescape(key[0]) == args.clock and args.clocks is not None:
            if abs(toggles - 2 * args.clocks) > 1:
                raise InputError(f"{args.clock} toggles {toggles} times in the window, "
                                 f"expected twice the testbench's {args.clocks} clocks")
    if args.clocks is not None and not any(len(key) == 1 and unescape(key[0]) == args.clock for key in window):
        raise InputError(f"no net {args.clock} under {args.scope}")

    with open(args.out, "w") as channel:
        channel.write(f"# scripts/saif_activity.py: {args.window} less {args.start}, "
                      f"{args.from_ps} to {args.to_ps} ps\n")
        channel.writelines(lines)
    print(f"{len(lines)} pins and nets over {window_ps / 1000:.3f} ns written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"ERROR saif_activity: {error}")
        sys.exit(2)
