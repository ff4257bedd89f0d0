"""Abstract of the block: obstructions over the whole outline on Metal1 to Metal5, TopMetal1 left to the supply pins."""
import re
import sys

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def pin_layers(lines, name):
    """USE and the rectangle count on each layer of a pin."""
    start = lines.index(f"  PIN {name}")
    end = lines.index(f"  END {name}", start)
    use = None
    layers = {}
    layer = None
    for line in lines[start:end]:
        words = line.split()
        if words[:1] == ["USE"]:
            use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            layers[layer] = layers.get(layer, 0) + 1
    return use, layers


def main(source, target):
    lines = open(source).read().splitlines()
    size = next(re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines if line.strip().startswith("SIZE"))
    width, height = size.group(1), size.group(2)

    # The supply straps must come out as pins on TopMetal1 alone
    faults = []
    for name, use in SUPPLIES.items():
        if f"  PIN {name}" not in lines:
            faults.append(f"no pin {name}")
            continue
        found_use, layers = pin_layers(lines, name)
        if found_use != use or list(layers) != [SUPPLY_LAYER]:
            faults.append(f"pin {name} is USE {found_use} on {sorted(layers)}")
    if faults:
        sys.exit(f"handoff_lef: {'; '.join(faults)}")

    # The bloated obstructions end at the last shape, short of the north edge, and
    # also cover TopMetal1, where the chip's straps must reach the supply pins
    start = lines.index("  OBS")
    end = lines.index("  END", start)
    layers = [line.split()[1] for line in lines[start:end] if line.strip().startswith("LAYER")]
    missing = [layer for layer in OBSTRUCTED if layer not in layers]
    if missing:
        sys.exit(f"handoff_lef: no obstruction on {missing}")
    obstructions = ["  OBS"]
    for layer in OBSTRUCTED:
        obstructions += [f"    LAYER {layer} ;", f"     RECT  0 0 {width} {height} ;"]
    lines[start:end] = obstructions

    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")
    for name in SUPPLIES:
        print(f"{name}: {pin_layers(lines, name)[1][SUPPLY_LAYER]} straps on {SUPPLY_LAYER}")
    print(f"obstructions: {', '.join(OBSTRUCTED)} over {width} x {height} um")


if __name__ == "__main__":
    main(*sys.argv[1:])
