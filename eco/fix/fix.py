# Metal-only change on the spare cells of a released routed database
#
# edit:  rewire the spare and the loads in a copy of the released database and
#        take the wires off every net whose connections changed
# route: route those nets alone, in a scratch design read from DEF in which every
#        other net is special, so the router can neither move nor rip up them,
#        then copy the new wires into the edited database
# check: compare the result with the released database and stop on any
#        difference beyond the change
# finish: the DEF for the GDS
import argparse
import json
import os
import sys

import odb

# Wire opcodes that refer to objects of one database only
WOP_OPCODE_MASK = 0x1F
WOP_VIA = 0x07
WOP_ITERM = 0x09
WOP_BTERM = 0x0A
WOP_RECT = 0x0E


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def find_inst(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail(f"instance {name} not found")
    return inst


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} not found")
    return net


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "")


def raw_wire(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def clock_nets(block):
    """Nets of the clock trees: from the clock ports through buffers, inverters and clock gates."""
    nets = {}
    work = [block.findNet(port) for port in ("clk", "apb_pclk")]
    while work:
        net = work.pop()
        if net is None or net.getName() in nets:
            continue
        nets[net.getName()] = net
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if not iterm.isInputSignal() or master.isBlock() or master.isSequential():
                continue
            if iterm.getMTerm().getName() not in ("A", "CLK"):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    work.append(output.getNet())
    return nets


# Edit

def edit(arguments):
    with open(arguments.change) as stream:
        change = json.load(stream)
    db, block = read_block(arguments.start)
    net = find_net(block, change["net"])
    select = find_net(block, change["select"])
    tie = find_net(block, change["tie"])
    spare = find_inst(block, change["spare"])
    if spare.getMaster().getName() != "sg13g2_mux2_2":
        fail(f"{change['spare']} is {spare.getMaster().getName()}, not a mux2")
    if block.findNet(change["output"]) is not None:
        fail(f"net {change['output']} exists already")
    output = odb.dbNet_create(block, change["output"])

    # The mux passes the valid flag while select is low, and its tied A1 while select is high
    moves = [(spare, "A0", tie, net), (spare, "S", tie, select), (spare, "X", None, output)]
    for name, pin in change["loads"]:
        moves.append((find_inst(block, name), pin, net, output))
    touched = {}
    for inst, pin, before, after in moves:
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{inst.getName()} has no pin {pin}")
        current = iterm.getNet()
        if (current.getName() if current else None) != (before.getName() if before else None):
            fail(f"{pin_name(iterm)} is on {current.getName() if current else 'no net'}, "
                 f"expected {before.getName() if before else 'no net'}")

        # dont_touch on the spare and its tie net is lifted for the edit alone
        inst_flag = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        if current is not None:
            current_flag = current.isDoNotTouch()
            current.setDoNotTouch(False)
            iterm.disconnect()
            current.setDoNotTouch(current_flag)
            touched[current.getName()] = current
        iterm.connect(after)
        inst.setDoNotTouch(inst_flag)
        touched[after.getName()] = after
        print(f"{pin_name(iterm)}: {current.getName() if current else '-'} -> {after.getName()}")

    for name, touched_net in sorted(touched.items()):
        wire = touched_net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        print(f"unrouted {name}")

    os.makedirs(arguments.out, exist_ok=True)
    odb.write_db(db, os.path.join(arguments.out, "edit.odb"))
    odb.write_def(block, os.path.join(arguments.out, "edit.def"))
    with open(os.path.join(arguments.out, "touched.json"), "w") as stream:
        json.dump(sorted(touched), stream, indent=2)
        stream.write("\n")


# Route

def wire_boxes(wire):
    """Rectangles and vias of a wire: segments and vias from the path iterator, patches from the decoder."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    raise RuntimeError(f"{wire.getNet().getName()}: a block via, which is not handled")
                boxes.append(("via", via, path_shape.point.x(), path_shape.point.y()))
            else:
                boxes.append(("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # The path iterator leaves out patches (RECT), which the decoder gives without their offsets
    rects = [index for index in range(wire.length()) if wire.getOpcode(index) & WOP_OPCODE_MASK == WOP_RECT]
    if not rects:
        return boxes
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    count = 0
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif operation == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            point = None
        elif operation == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif operation == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif operation == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif operation == odb.dbWireDecoder.VIA:
            raise RuntimeError(f"{wire.getNet().getName()}: a block via, which is not handled")
        elif operation == odb.dbWireDecoder.RECT:
            if point is None or layer is None:
                raise RuntimeError(f"{wire.getNet().getName()}: a patch with no point before it")
            index = rects[count]
            count += 1
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            boxes.append(("rect", layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if count != len(rects):
        raise RuntimeError(f"{wire.getNet().getName()}: {len(rects)} patches, {count} decoded")
    return boxes


def route(arguments):
    from openroad import Design, Tech

    with open(arguments.touched) as stream:
        touched = set(json.load(stream))
    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["SRAM_LEFS"].split()]:
        tech.readLef(lef)
    design = Design(tech)
    design.evalTclString(f"set_thread_count {os.environ.get('FLOW_THREADS', '8')}")
    design.readDef(arguments.def_file)
    block = design.getBlock()

    # Every other net becomes special, its wires special wires, so the router treats them as fixed
    held = 0
    shapes = 0
    for net in block.getNets():
        if net.getName() in touched or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is not None:
            special = odb.dbSWire_create(net, "ROUTED")
            for box in wire_boxes(wire):
                if box[0] == "via":
                    odb.dbSBox_create(special, box[1], box[2], box[3], "NONE")
                else:
                    # A shape type other than NONE keeps the router from extending the rectangle again
                    odb.dbSBox_create(special, box[1], *box[2:], "COREWIRE")
                shapes += 1
            odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    print(f"held {held} nets as special, {shapes} shapes")
    for name in sorted(touched):
        net = block.findNet(name)
        if net is None or net.isSpecial() or net.getWire() is not None:
            fail(f"touched net {name} is missing, special or routed in the scratch design")

    # The flow's layers and global-route settings; jumpers are the only antenna repair
    out = arguments.out
    for command in [
        "set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5",
        "set_global_routing_layer_adjustment Metal2 0.65",
        "set_global_routing_layer_adjustment Metal3 0.5",
        "set_global_routing_layer_adjustment Metal4-Metal5 0.15",
        "global_route -verbose",
        "repair_antennas sg13g2_antennanp -jumper_only",
        f"detailed_route -verbose 1 -output_drc {out}/drt_violations.rpt",
    ]:
        print(f"> {command}")
        design.evalTclString(command)
    antennas = design.evalTclString(f"check_antennas -report_file {out}/antennas.txt").strip()

    # The new wires go into the edited database as they are
    target_db, target = read_block(arguments.edit)
    source_layers = [layer.getName() for layer in tech.getDB().getTech().getLayers()]
    target_layers = [layer.getName() for layer in target_db.getTech().getLayers()]
    source_vias = [via.getName() for via in tech.getDB().getTech().getVias()]
    target_vias = [via.getName() for via in target_db.getTech().getVias()]
    if source_layers != target_layers or source_vias != target_vias:
        fail("the scratch design's layers or vias differ from the database's")
    for name in sorted(touched):
        wire = block.findNet(name).getWire()
        if wire is None:
            fail(f"net {name} was not routed")
        codes = {wire.getOpcode(index) & WOP_OPCODE_MASK for index in range(wire.length())}
        if codes & {WOP_VIA, WOP_ITERM, WOP_BTERM}:
            fail(f"net {name}: wire refers to block vias or terminals, which do not copy")
        net = find_net(target, name)
        if net.getWire() is not None:
            fail(f"net {name} is routed in the edited database")
        copy = odb.dbWire_create(net)
        copy.append(wire)
        print(f"routed {name}: {wire.getLength() / target.getDbUnitsPerMicron():.1f} um")
    odb.write_db(target_db, os.path.join(out, "route.odb"))

    # A route with violations is written too, to be looked at, but stops the stage
    with open(f"{out}/drt_violations.rpt") as stream:
        violations = stream.read().count("violation type")
    if violations:
        fail(f"{violations} routing violations in {out}/drt_violations.rpt")
    if antennas != "0":
        fail(f"{antennas} antenna violations on the rerouted nets, {out}/antennas.txt")


# Check

def check(arguments):
    from openroad import Design, Tech

    with open(arguments.change) as stream:
        change = json.load(stream)
    with open(arguments.touched) as stream:
        touched = set(json.load(stream))
    released_db, released = read_block(arguments.released)
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    failures = []
    lines = []

    # Cells: the same masters in the same places, none added or removed
    released_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                                       inst.getPlacementStatus()) for inst in released.getInsts()}
    cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                              inst.getPlacementStatus()) for inst in block.getInsts()}
    changed_cells = sorted(name for name in set(cells) | set(released_cells)
                           if cells.get(name) != released_cells.get(name))
    lines.append(f"cells {len(cells)}, released {len(released_cells)}, added, removed, resized or moved {len(changed_cells)}")
    if changed_cells:
        failures.append(f"cells differ from the release: {changed_cells[:10]}")

    # Wires: only the touched nets differ, and no clock net
    released_wires = {net.getName(): raw_wire(net) for net in released.getNets()}
    wires = {net.getName(): raw_wire(net) for net in block.getNets()}
    rerouted = sorted(name for name in set(wires) | set(released_wires) if wires.get(name) != released_wires.get(name))
    lines.append(f"nets_rerouted {len(rerouted)}: {' '.join(rerouted)}")
    if set(rerouted) != touched:
        failures.append(f"rerouted nets {rerouted} are not the touched nets {sorted(touched)}")
    released_clocks = clock_nets(released)
    clocks = clock_nets(block)
    changed_clocks = sorted(name for name in set(clocks) | set(released_clocks)
                            if name not in clocks or name not in released_clocks
                            or wires[name] != released_wires[name])
    lines.append(f"clock nets {len(clocks)}, wiring changed {len(changed_clocks)}")
    if changed_clocks or set(clocks) != set(released_clocks):
        failures.append(f"clock wiring changed: {changed_clocks[:10]}")
    special = sorted(net.getName() for net in block.getNets() if net.isSpecial())
    released_special = sorted(net.getName() for net in released.getNets() if net.isSpecial())
    if special != released_special:
        failures.append(f"special nets {special[:10]} differ from the release's {released_special[:10]}")

    # Connections: the touched tie net holds exactly its expected pins, and every input is driven
    tie_pins = sorted(pin_name(iterm) for iterm in find_net(block, change["tie"]).getITerms())
    lines.append(f"{change['tie']}: {' '.join(tie_pins)}")
    if tie_pins != sorted(change["tie_pins"]):
        failures.append(f"{change['tie']} joins {tie_pins}, expected {sorted(change['tie_pins'])}")
    open_inputs = sorted(pin_name(iterm) for inst in block.getInsts() for iterm in inst.getITerms()
                         if iterm.isInputSignal() and iterm.getNet() is None)
    lines.append(f"unconnected input pins {len(open_inputs)}")
    if open_inputs:
        failures.append(f"unconnected input pins: {open_inputs[:10]}")
    spare = find_inst(block, change["spare"])
    for iterm in spare.getITerms():
        if iterm.getNet() is not None:
            lines.append(f"  {pin_name(iterm)} on {iterm.getNet().getName()}")

    # Spares: the released check, less exactly the faults that the change makes
    design.evalTclString("source flow/spares.tcl")
    faults = design.evalTclString("join [spare_faults] \\n").splitlines()
    expected = {f"{change['spare']} drives {change['output']}",
                f"net {change['tie']} joins {design.evalTclString('lsort {' + ' '.join(tie_pins) + '}')}"}
    unexpected = [fault for fault in faults if fault not in expected]
    lines.append(f"spare faults {len(faults)}, expected {len(expected)}, others {len(unexpected)}")
    if unexpected or set(faults) != expected:
        failures.append(f"spare cells changed beyond the change: {unexpected[:10]}, expected {sorted(expected)}")

    # Antennas over the whole design
    antenna_report = os.path.join(arguments.out, "antennas.txt")
    violations = design.evalTclString(f"check_antennas -report_file {antenna_report}")
    lines.append(f"antenna violations {violations}")
    if violations.strip() != "0":
        failures.append(f"check_antennas reports {violations}")

    # Length, vias and layers of the touched nets, before and after
    for name in sorted(touched):
        for label, source in (("released", released), ("fixed", block)):
            net = source.findNet(name)
            wire = net.getWire() if net is not None else None
            if wire is None:
                lines.append(f"  {label} {name}: no wire")
                continue
            layers = {}
            vias = 0
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        vias += 1
                    else:
                        layer = shape.getTechLayer().getName()
                        layers[layer] = layers.get(layer, 0) + max(shape.getDX(), shape.getDY()) / dbu
            pins = len(net.getITerms()) + len(net.getBTerms())
            lines.append(f"  {label} {name}: {pins} pins, {wire.getLength() / dbu:.1f} um, {vias} vias, "
                         + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items())))

    with open(os.path.join(arguments.out, "fix_check.txt"), "w") as stream:
        for line in lines:
            stream.write(line + "\n")
        for failure in failures:
            stream.write(f"FAIL {failure}\n")
        stream.write("fix check: " + ("failed\n" if failures else "passed\n"))
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("fix check: passed")


# Finish

def finish(arguments):
    db, block = read_block(arguments.odb)
    odb.write_def(block, arguments.def_file)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    edit_parser = commands.add_parser("edit")
    edit_parser.add_argument("--start", required=True)
    edit_parser.add_argument("--change", required=True)
    edit_parser.add_argument("--out", required=True)
    route_parser = commands.add_parser("route")
    route_parser.add_argument("--def", dest="def_file", required=True)
    route_parser.add_argument("--edit", required=True)
    route_parser.add_argument("--touched", required=True)
    route_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--released", required=True)
    check_parser.add_argument("--odb", required=True)
    check_parser.add_argument("--change", required=True)
    check_parser.add_argument("--touched", required=True)
    check_parser.add_argument("--out", required=True)
    finish_parser = commands.add_parser("finish")
    finish_parser.add_argument("--odb", required=True)
    finish_parser.add_argument("--def", dest="def_file", required=True)
    arguments, _ = parser.parse_known_args()
    {"edit": edit, "route": route, "check": check, "finish": finish}[arguments.command](arguments)


if __name__ == "__main__":
    main()
