"""Shape of the clock trees of a database.

For each root (a clock port or a clock gate's output): the cells at each level by master and by class of
name (the builder's tree and leaf buffers, balancing delay buffers, dummy loads, the macro clock buffers),
their mean fanout and the mean wire of the nets they drive. Wire is the routed length where a net is
routed, else the half-perimeter of its pins (the report says which).
Run as: openroad -python -exit flow/clock_tree_report.py ODB REPORT [SEGMENTS]
With SEGMENTS, also writes each clock net as lines from its driver to its sinks (kind, x1, y1, x2, y2 in um;
kind is trunk, leaf or tap), the die and macro outlines, and a 16 um square around each clock gate, for
flow/clock_tree_picture.py.
"""
import re
import sys

import odb

CLASSES = [("clkload", "dummy"), ("delaybuf", "balance"), ("sram_clock_buffer", "macro_tap"),
           ("clkbuf_leaf_", "leaf"), ("clkbuf_", "tree")]


def cell_class(name):
    for prefix, label in CLASSES:
        if name.startswith(prefix):
            return label
    return "other"


def is_gate(master):
    return re.match(r"sg13g2_s?lgcp_", master) is not None


def is_tree_cell(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def centre(box, dbu):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def driver_point(net, dbu):
    driver = net.getFirstOutput()
    if driver is not None:
        return centre(driver.getInst().getBBox(), dbu), driver.getInst()
    for bterm in net.getBTerms():
        return centre(bterm.getBBox(), dbu), None
    raise SystemExit(f"clock net {net.getName()} has no driver")


def segment_kind(inst):
    if inst is None or is_gate(inst.getMaster().getName()):
        return "trunk"
    label = cell_class(inst.getName())
    return {"leaf": "leaf", "macro_tap": "tap"}.get(label, "trunk")


def main(odb_path, report_path, segments_path=None):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = float(block.getDbUnitsPerMicron())
    routed = [0, 0]

    def wire_um(net):
        wire = net.getWire()
        if wire is not None:
            routed[0] += 1
            return wire.getLength() / dbu
        routed[1] += 1
        box = net.getTermBBox()
        return (box.dx() + box.dy()) / dbu

    segments = []

    def add_segments(net):
        (x1, y1), driver = driver_point(net, dbu)
        kind = segment_kind(driver)
        for sink in net.getITerms():
            if sink.isInputSignal():
                x2, y2 = centre(sink.getInst().getBBox(), dbu)
                segments.append(f"{kind}\t{x1:.2f}\t{y1:.2f}\t{x2:.2f}\t{y2:.2f}")

    out = open(report_path, "w")
    out.write(f"clock trees of {odb_path}\n")
    roots = [("clk", block.findNet("clk")), ("apb_pclk", block.findNet("apb_pclk"))]
    totals = {}
    while roots:
        root_name, root_net = roots.pop(0)
        out.write(f"\nroot {root_name}: wire {wire_um(root_net):.0f} um\n")
        nets = [root_net]
        level = 0
        registers = macros = 0
        while nets:
            level += 1
            following = []
            stats = {}
            for net in nets:
                add_segments(net)
                for sink in net.getITerms():
                    if not sink.isInputSignal():
                        continue
                    inst = sink.getInst()
                    master = inst.getMaster().getName()
                    if inst.getMaster().isBlock():
                        macros += 1
                        continue
                    if is_gate(master):
                        roots.append((inst.getName(), inst.findITerm("GCLK").getNet()))
                        totals[(master, "gate")] = totals.get((master, "gate"), 0) + 1
                        continue
                    if not is_tree_cell(master):
                        registers += 1
                        continue
                    key = (master, cell_class(inst.getName()))
                    count, fanout, wire = stats.get(key, (0, 0, 0.0))
                    output = next((i.getNet() for i in inst.getITerms()
                                   if i.isOutputSignal() and i.getNet() is not None), None)
                    sinks, length = 0, 0.0
                    if output is not None:
                        sinks = sum(1 for i in output.getITerms() if i.isInputSignal())
                        length = wire_um(output)
                        following.append(output)
                    stats[key] = (count + 1, fanout + sinks, wire + length)
                    totals[key] = totals.get(key, 0) + 1
            for key in sorted(stats):
                count, fanout, wire = stats[key]
                out.write(f"  level {level:2d}: {count:4d} x {key[0]:16s} {key[1]:9s} "
                          f"mean fanout {fanout / count:4.1f}, mean wire {wire / count:5.0f} um\n")
            nets = following
        out.write(f"  registers {registers}, macros {macros}\n")
    out.write(f"\nwire: {routed[0]} nets routed, {routed[1]} by half-perimeter\n")
    out.write("totals by master and class\n")
    for key in sorted(totals):
        out.write(f"  {key[0]:20s} {key[1]:9s} {totals[key]:5d}\n")
    out.close()
    if segments_path:
        with open(segments_path, "w") as channel:
            die = block.getDieArea()
            channel.write(f"die\t{die.xMin() / dbu:.2f}\t{die.yMin() / dbu:.2f}\t"
                          f"{die.xMax() / dbu:.2f}\t{die.yMax() / dbu:.2f}\n")
            for inst in block.getInsts():
                if inst.getMaster().isBlock():
                    box = inst.getBBox()
                    channel.write(f"macro\t{box.xMin() / dbu:.2f}\t{box.yMin() / dbu:.2f}\t"
                                  f"{box.xMax() / dbu:.2f}\t{box.yMax() / dbu:.2f}\n")
                elif is_gate(inst.getMaster().getName()):
                    x, y = centre(inst.getBBox(), dbu)
                    channel.write(f"gate\t{x - 8:.2f}\t{y - 8:.2f}\t{x + 8:.2f}\t{y + 8:.2f}\n")
            channel.write("\n".join(segments) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
