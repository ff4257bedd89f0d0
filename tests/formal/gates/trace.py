#!/usr/bin/env python3
"""Steps of a counterexample: trace.py VCD LAST_STEP SIGNAL... (names below the top, values in hex)"""

import sys


def read_vcd(path):
    scopes = []
    codes = {}
    changes = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = ".".join(scopes[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0].startswith("b") and len(words) == 2:
                for name in codes.get(words[1], []):
                    changes.setdefault(name, []).append((time, words[0][1:]))
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    changes.setdefault(name, []).append((time, words[0][0]))
    return changes, time


def value_at(history, time):
    value = "x"
    for when, bits in history:
        if when > time:
            break
        value = bits
    return value


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    changes, end = read_vcd(sys.argv[1])
    last = min(int(sys.argv[2]), end // 10)
    names = sys.argv[3:]
    missing = [name for name in names if name not in changes]
    if missing:
        sys.exit(f"trace.py: not in the trace: {', '.join(missing)}")
    width = max(len(name) for name in names)
    steps = range(0, last + 1)
    print(f"{'step':<{width}}  " + "  ".join(f"{step:>12}" for step in steps))
    for name in names:
        cells = []
        for step in steps:
            bits = value_at(changes[name], step * 10)
            cells.append(f"{int(bits, 2):x}" if set(bits) <= {"0", "1"} else bits)
        print(f"{name:<{width}}  " + "  ".join(f"{cell:>12}" for cell in cells))


if __name__ == "__main__":
    main()
