#!/usr/bin/env python3
"""Compares a fresh synthesis of the changed RTL with the released synthesis, cell by cell type and register by name."""
import collections
import re
import sys

CELL = re.compile(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s+\(", re.M)


def read(path):
    counts = collections.Counter()
    registers = set()
    with open(path) as stream:
        for master, name in CELL.findall(stream.read()):
            counts[master] += 1
            if "_df" in master:
                registers.add(name)
    if not counts:
        sys.exit(f"compare_synth: no cells in {path}")
    return counts, registers


released, released_registers = read(sys.argv[1])
fresh, fresh_registers = read(sys.argv[2])
changed = {master: fresh[master] - released[master] for master in set(released) | set(fresh)
           if fresh[master] != released[master]}
print(f"released synthesis {sys.argv[1]}: {sum(released.values())} cells, {len(released_registers)} registers")
print(f"fresh synthesis {sys.argv[2]}: {sum(fresh.values())} cells, {len(fresh_registers)} registers")
print(f"registers only in one: {len(released_registers ^ fresh_registers)}")
print(f"cell types whose count changed: {len(changed)}, cells moved between types: {sum(abs(v) for v in changed.values())}")
for master, difference in sorted(changed.items(), key=lambda item: -abs(item[1]))[:12]:
    print(f"  {master} {difference:+d}")
# The change itself is one mux; anything beyond a few cells is ABC mapping the rest anew
print("verdict: " + ("the fresh synthesis differs beyond the changed cone"
                     if sum(abs(v) for v in changed.values()) > 10 else "the fresh synthesis differs only near the change"))
