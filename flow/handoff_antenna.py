#!/usr/bin/env python3
"""Antenna figures of the block's signal pins, for the abstract.

Usage: handoff_antenna.py DATABASE CHECKER_REPORT OUTPUT_JSON OUTPUT_TABLE
"""
import json
import os
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("handoff_antenna: openroad not found")
    sys.exit(subprocess.call([openroad, "-python", "-exit", __file__, *sys.argv[1:]]))


def union_area(boxes):
    """Area covered by a list of (x0, y0, x1, y1) rectangles, each point counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def pin_areas(mterm):
    """Gate and diffusion area of a cell pin as the antenna checker takes them: the largest over its layers."""
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = max([area for area, _ in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)
    diffusion = max([area for area, _ in mterm.getDiffArea()], default=0.0)
    return gate, diffusion


def net_shapes(net, tech):
    """Metal and cut rectangles of a routed net by layer, in database units."""
    shapes = {}
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                shapes.setdefault(shape.getTechLayer().getName(), []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getTechVia()
            if via is None:
                sys.exit(f"handoff_antenna: net {net.getName()} has a via that is not a technology via")
            frame = via.getBBox()
            dx = shape.xMin() - frame.xMin()
            dy = shape.yMin() - frame.yMin()
            for box in via.getBoxes():
                shapes.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
    return shapes


def checker_ratios(report_name, nets):
    """Cumulative area ratio of each gate on each layer, from check_antennas -verbose, for the named nets."""
    ratios = {}
    net = None
    pin = None
    layer = None
    value = None
    faults = []
    with open(report_name) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("Net: "):
                net = line[5:].strip()
                if net in nets:
                    ratios[net] = {}
                continue
            if net not in nets:
                continue
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"Pin:\s+(\S+) \((\S+)\)", text)
            if match:
                pin = match.group(1)
                ratios[net][pin] = {}
                continue
            match = re.fullmatch(r"Layer: (\S+)", text)
            if match:
                layer = match.group(1)
                continue
            match = re.fullmatch(r"(Partial|Cumulative) area ratio:\s+(\S+)", text)
            if match:
                value = float(match.group(2))
                continue
            match = re.fullmatch(r"Required ratio:\s+\S+ \((Gate area|Cumulative area|Side area|Cumulative side area)\)"
                                 r"( \(VIOLATED\))?", text)
            if match and value is not None and pin is not None and layer is not None:
                if match.group(1) == "Cumulative area":
                    ratios[net][pin][layer] = value
                value = None
                continue
            faults.append(f"line {number}: {text}")
    if faults:
        sys.exit(f"handoff_antenna: {len(faults)} lines of {report_name} not understood, first {faults[0]}")
    return ratios


def main(database, report_name, output, table):
    if not os.path.isfile(database):
        sys.exit(f"handoff_antenna: no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    cuts = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"]

    # Pin nets and what hangs on them
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        if net is None:
            sys.exit(f"handoff_antenna: pin {bterm.getName()} has no net")
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if len(layers) != 1:
            sys.exit(f"handoff_antenna: pin {bterm.getName()} is on {sorted(layers)}")
        gate_area = 0.0
        diffusion_area = 0.0
        gates = []
        diodes = 0
        drivers = 0
        for iterm in net.getITerms():
            gate, diffusion = pin_areas(iterm.getMTerm())
            gate_area += gate
            diffusion_area += diffusion
            if iterm.getMTerm().getIoType() == "INPUT" and gate > 0:
                gates.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
            if iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL":
                diodes += 1
            elif diffusion > 0:
                drivers += 1

        shapes = net_shapes(net, tech)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        unknown = set(shapes) - set(routing) - set(cuts)
        if unknown:
            sys.exit(f"handoff_antenna: net {net.getName()} has shapes on {sorted(unknown)}")
        pins[bterm.getName()] = {
            "net": net.getName(),
            "direction": bterm.getIoType(),
            "layer": layers.pop(),
            "gate_area": round(gate_area, 6),
            "diffusion_area": round(diffusion_area, 6),
            "gates": gates,
            "diodes": diodes,
            "drivers": drivers,
            "metal_area": {layer: round(union_area(shapes[layer]) / dbu / dbu, 6)
                           for layer in routing if layer in shapes},
            "cut_area": {layer: round(union_area(shapes[layer]) / dbu / dbu, 6) for layer in cuts if layer in shapes},
        }

    # Cumulative ratios inside the block, the largest of the net's gates on each layer
    nets = {pin["net"]: name for name, pin in pins.items()}
    ratios = checker_ratios(report_name, nets)
    faults = []
    for net, name in nets.items():
        pin = pins[name]
        reported = ratios.get(net, {})
        if pin["gates"] and net not in ratios:
            faults.append(f"{name}: no section for net {net} in {report_name}")
            continue
        if sorted(reported) != sorted(pin["gates"]):
            faults.append(f"{name}: checker reports gates {sorted(reported)}, database has {sorted(pin['gates'])}")
            continue
        pin["metal_ratio"] = {}
        pin["cut_ratio"] = {}
        for gate_ratios in reported.values():
            for layer, ratio in gate_ratios.items():
                kind = "metal_ratio" if layer in routing else "cut_ratio"
                pin[kind][layer] = max(pin[kind].get(layer, 0.0), ratio)
    if faults:
        sys.exit(f"handoff_antenna: {len(faults)} pins disagree, first {faults[0]}")

    with open(output, "w") as out:
        json.dump({"database": os.path.abspath(database), "pins": pins}, out, indent=1, sort_keys=True)

    # Worst ratio of each pin, for the integration notes
    rows = []
    for name, pin in pins.items():
        worst = max(pin["metal_ratio"].items(), key=lambda item: item[1], default=(None, 0.0))
        metal = sum(pin["metal_area"].values())
        rows.append((worst[1], name, pin, worst[0], metal))
    rows.sort(key=lambda row: (-row[0], row[1]))
    header = ("pin", "direction", "gate um2", "diffusion um2", "metal um2", "worst CAR", "layer")
    lines = [(name, pin["direction"].lower(), f"{pin['gate_area']:.4f}", f"{pin['diffusion_area']:.4f}",
              f"{metal:.2f}", f"{worst:.2f}" if layer else "", layer or "") for worst, name, pin, layer, metal in rows]
    widths = [max(len(str(row[column])) for row in [header, *lines]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(table, "w") as out:
        out.write(f"Antenna figures of the signal pins of {os.path.abspath(database)}, worst cumulative ratio first\n\n")
        out.write(rule + "\n" + "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in lines:
            out.write("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")

    inputs = [pin for pin in pins.values() if pin["direction"] == "INPUT"]
    print(f"{len(pins)} signal pins: {sum(1 for pin in inputs if pin['gates'])} inputs with gates, "
          f"{sum(1 for pin in inputs if not pin['gates'])} without, "
          f"{sum(1 for pin in pins.values() if pin['direction'] == 'OUTPUT')} outputs")
    print(f"inputs with a diode inside: {sum(1 for pin in inputs if pin['diodes'])}")
    for worst, name, pin, layer, metal in rows[:5]:
        print(f"worst {name}: {worst:.2f} on {layer}, gate {pin['gate_area']:.4f} um2, metal {metal:.2f} um2")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    main(*sys.argv[1:])
