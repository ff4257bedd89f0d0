#!/usr/bin/env python3
"""Floorplan and scan targets on the placed block (or the grid with --stage pdn)."""
import argparse
import os
import re
import shutil
import subprocess
import sys

# odb only loads inside openroad, so a plain Python starts it there
try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_floorplan: openroad not found")
    sys.exit(subprocess.call([openroad, "-python", "-exit", __file__, *sys.argv[1:]]))

# Targets
# The 56% utilization is a ceiling for the placed design, since the clock tree
# and timing repair still add cells. Ten points below it the outline is too big.
UTILIZATION_PCT = 56.0
UTILIZATION_MARGIN_PCT = 10.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.05
WIDE = "RM_IHPSG13_1P_512x32_c2_bm_bist"
NARROW = "RM_IHPSG13_1P_512x16_c2_bm_bist"
NORTH_ROW = {WIDE: 3, NARROW: 2}
SOUTH_ROW = {WIDE: 2, NARROW: 3}
SOUTH_GAP_UM = 450.0
HARD_HALO_UM = 20.0
HALO_UM = 40.0
PARTIAL_DENSITY_PCT = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CLK_CHAINS = 8
APB_CHAINS = 1

FILLER = re.compile(r"sg13g2_(fill|decap|antenna)")

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--odb", default=os.path.join(os.environ.get("BUILD", "build/demura"), "4_place.odb"))
parser.add_argument("--stage", choices=["pdn", "place"], default="place")
parser.add_argument("--flow-dir", default="flow")
args = parser.parse_args()

if not os.path.exists(args.odb):
    sys.exit(f"check_floorplan: {args.odb} not found")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
grid = tech.getManufacturingGrid()


def um(value):
    return value / dbu


def edges(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def inside(inner, outer):
    x1, y1, x2, y2 = edges(inner)
    a1, b1, a2, b2 = edges(outer)
    return a1 <= x1 and b1 <= y1 and x2 <= a2 and y2 <= b2


def overlap_area(first, second):
    x1, y1, x2, y2 = edges(first)
    a1, b1, a2, b2 = edges(second)
    return max(0, min(x2, a2) - max(x1, a1)) * max(0, min(y2, b2) - max(y1, b1))


# Outline
aspect = core.dx() / core.dy()
check("outline aspect ratio", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
      f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, {aspect:.3f}")
check("core inside die", inside(core, die))

# Macros: two rows on the north and south core edges, pin edges to the centre
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
north = [m for m in macros if m.getBBox().yMax() == core.yMax()]
south = [m for m in macros if m.getBBox().yMin() == core.yMin()]
check("ten macros in two edge rows", len(macros) == 10 and len(north) + len(south) == 10,
      f"{len(macros)} macros, {len(north)} north, {len(south)} south")


def by_master(row):
    counts = {}
    for inst in row:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    return counts


check("north row masters", by_master(north) == NORTH_ROW, str(by_master(north)))
check("south row masters", by_master(south) == SOUTH_ROW, str(by_master(south)))
check("north row in R0", all(m.getOrient() == "R0" for m in north),
      " ".join(f"{plain(m.getName())}={m.getOrient()}" for m in north if m.getOrient() != "R0"))
check("south row in MX", all(m.getOrient() == "MX" for m in south),
      " ".join(f"{plain(m.getName())}={m.getOrient()}" for m in south if m.getOrient() != "MX"))
check("macros fixed", all(m.getPlacementStatus() in ("FIRM", "LOCKED") for m in macros))
off_grid = [plain(m.getName()) for m in macros
            if m.getBBox().xMin() % grid or m.getBBox().yMin() % grid]
check("macros on the manufacturing grid", not off_grid, " ".join(off_grid))
outside = [plain(m.getName()) for m in macros if not inside(m.getBBox(), core)]
check("macros inside the core", not outside, " ".join(outside))
overlaps = []
for i, first in enumerate(macros):
    for second in macros[i + 1:]:
        if overlap_area(first.getBBox(), second.getBBox()) > 0:
            overlaps.append(f"{plain(first.getName())}/{plain(second.getName())}")
check("macros do not overlap", not overlaps, " ".join(overlaps))

# South gap for the knot, APB, test and clock pins
south_sorted = sorted(south, key=lambda m: m.getBBox().xMin())
gaps = [(b.getBBox().xMin() - a.getBBox().xMax(), a, b) for a, b in zip(south_sorted, south_sorted[1:])]
widest = max(gaps, key=lambda g: g[0]) if gaps else (0, None, None)
check("south pin gap", um(widest[0]) >= SOUTH_GAP_UM, f"{um(widest[0]):.1f} um")
gap_low = widest[1].getBBox().xMax() if widest[1] else 0
gap_high = widest[2].getBBox().xMin() if widest[2] else 0

# Keep-outs on the pin edges
blockages = list(block.getBlockages())


def covered_depth(row, pin_edge, towards, hard):
    # depth of keep-out below (towards = -1) or above (+1) the pin edge across the whole row
    x_low = min(m.getBBox().xMin() for m in row)
    x_high = max(m.getBBox().xMax() for m in row)
    depth = 0
    edge = pin_edge
    while True:
        found = None
        for blockage in blockages:
            box = blockage.getBBox()
            if hard and blockage.getMaxDensity() > 0:
                continue
            if box.xMin() > x_low or box.xMax() < x_high:
                continue
            near, far = (box.yMax(), box.yMin()) if towards < 0 else (box.yMin(), box.yMax())
            if near == edge:
                found = far
        if found is None:
            return depth
        depth += abs(found - edge)
        edge = found


rows = [(north, -1)]
south_groups = [[m for m in south_sorted if m.getBBox().xMax() <= gap_low],
                [m for m in south_sorted if m.getBBox().xMin() >= gap_high]]
rows += [(group, 1) for group in south_groups if group]
# filler cells of the final layout take space but no function
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not FILLER.match(inst.getMaster().getName())]
for row, towards in rows:
    pin_edge = row[0].getBBox().yMin() if towards < 0 else row[0].getBBox().yMax()
    name = "north" if towards < 0 else ("south west" if row is south_groups[0] else "south east")
    hard = covered_depth(row, pin_edge, towards, True)
    if args.stage == "pdn":
        total = covered_depth(row, pin_edge, towards, False)
        check(f"{name} row keep-out", um(hard) >= HARD_HALO_UM and um(total) >= HALO_UM,
              f"{um(hard):.1f} um free of cells, {um(total):.1f} um in all")
        continue
    # the partial keep-out is gone after global placement, so its zone is held by density
    zone_near = pin_edge + towards * hard
    zone_far = pin_edge + towards * round(HALO_UM * dbu)
    zone = odb.Rect(min(m.getBBox().xMin() for m in row), min(zone_near, zone_far),
                    max(m.getBBox().xMax() for m in row), max(zone_near, zone_far))
    used = sum(overlap_area(inst.getBBox(), zone) for inst in cells)
    density = 100.0 * used / max(zone.dx() * zone.dy(), 1)
    check(f"{name} row keep-out", um(hard) >= HARD_HALO_UM and density <= PARTIAL_DENSITY_PCT,
          f"{um(hard):.1f} um free of cells, then {density:.0f}% cells to {HALO_UM:.0f} um")

if args.stage == "place":
    hard_boxes = [b.getBBox() for b in blockages if b.getMaxDensity() == 0]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for hard in hard_boxes:
            if overlap_area(box, hard) > 0:
                intruders.append(plain(inst.getName()))
                break
    check("no cells in hard keep-outs", not intruders, " ".join(intruders[:10]))

# Pins by side
def pin_boxes(bterm):
    return [(box.getTechLayer().getName(), box) for pin in bterm.getBPins() for box in pin.getBoxes()]


def side_of(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


expected_sides = [
    (r"pix_in_.*", "west", "Metal3"),
    (r"pix_out_.*", "east", "Metal3"),
    (r"(knot_|apb_|scan_).*|test_mode|clk|rst_n", "south", "Metal2"),
]
misplaced = []
signal_bterms = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_bterms:
    name = plain(bterm.getName())
    boxes = pin_boxes(bterm)
    rule = next((r for r in expected_sides if re.fullmatch(r[0], name)), None)
    if rule is None or not boxes:
        misplaced.append(f"{name}(no rule or pin)")
        continue
    for layer, box in boxes:
        if side_of(box) != rule[1] or layer != rule[2]:
            misplaced.append(f"{name}({side_of(box)} {layer})")
        elif rule[1] == "south" and not (gap_low <= box.xMin() and box.xMax() <= gap_high):
            misplaced.append(f"{name}(outside gap)")
check("signal pins on their sides and layers", not misplaced, " ".join(misplaced[:10]))
clock_pins = [box for name in ("clk", "rst_n") for _, box in pin_boxes(block.findBTerm(name))]
gap_centre = (gap_low + gap_high) / 2
centred = all(abs((box.xMin() + box.xMax()) / 2 - gap_centre) <= 25 * dbu for box in clock_pins)
check("clk and rst_n at the centre of the gap", bool(clock_pins) and centred)

# Layers: signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
supply_layers = set()
supply_pin_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        supply_pin_layers.update(layer for layer, _ in pin_boxes(bterm))
check("supply pins on TopMetal1", supply_pin_layers == {SUPPLY_PIN_LAYER}, str(sorted(supply_pin_layers)))
check("no grid on TopMetal2", "TopMetal2" not in supply_layers, str(sorted(supply_layers)))
high_wires = set()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getName() not in SIGNAL_LAYERS:
            high_wires.add(plain(net.getName()))
            break
check("signal wires on Metal1 to Metal5", not high_wires, " ".join(sorted(high_wires)[:10]))
place_script = open(os.path.join(args.flow_dir, "place.tcl")).read()
layer_setting = re.search(r"set_routing_layers\s+-signal\s+(\S+)(\s+-clock\s+(\S+))?", place_script)
allowed = {f"Metal{low}-Metal{high}" for low in range(1, 6) for high in range(low, 6)}
check("flow routes signals and clocks on Metal1 to Metal5",
      bool(layer_setting) and layer_setting.group(1) in allowed and (layer_setting.group(3) or layer_setting.group(1)) in allowed,
      layer_setting.group(0) if layer_setting else "no set_routing_layers in place.tcl")


# Macro supply ports, each with a via from the Metal5 straps
def supply_vias(net):
    centres = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getBlockVia() or box.getTechVia()
            if via.getBottomLayer().getName() == "Metal4":
                centres.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return centres


vias = {}
open_ports = []
port_count = 0
for inst in macros:
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None:
            open_ports.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
            continue
        if net.getName() not in vias:
            vias[net.getName()] = supply_vias(net)
        origin_x, origin_y = inst.getOrigin()
        mirror_x = -1 if inst.getOrient() in ("MY", "R180") else 1
        mirror_y = -1 if inst.getOrient() in ("MX", "R180") else 1
        for mpin in iterm.getMTerm().getMPins():
            port_count += 1
            joined = False
            for box in mpin.getGeometry():
                xs = sorted(origin_x + mirror_x * x for x in (box.xMin(), box.xMax()))
                ys = sorted(origin_y + mirror_y * y for y in (box.yMin(), box.yMax()))
                if any(xs[0] <= x <= xs[1] and ys[0] <= y <= ys[1] for x, y in vias[net.getName()]):
                    joined = True
                    break
            if not joined:
                open_ports.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}@{um(xs[0]):.1f},{um(ys[0]):.1f}")
check("macro supply ports on the grid", not open_ports and port_count > 0,
      f"{port_count} ports" + (f", {len(open_ports)} open: {' '.join(open_ports[:6])}" if open_ports else ""))

# Scan: every flop a scan flop, 8 clk chains and 1 apb_pclk chain from the scan ports
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getType() == "CORE" and inst.getMaster().isSequential()
         and inst.getMaster().findMTerm("SCD") is None and inst.getMaster().findMTerm("GCLK") is None]
check("every flip-flop is a scan flip-flop", not flops, " ".join(plain(f.getName()) for f in flops[:10]))

clock_of_net = {}


def clock_source(net):
    if net is None:
        return ""
    if net.getId() in clock_of_net:
        return clock_of_net[net.getId()]
    source = ""
    for bterm in net.getBTerms():
        source = bterm.getName()
    if not source:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                for pin_name in ("CLK", "A"):
                    pin = inst.findITerm(pin_name)
                    if pin is not None and pin.getNet() is not None:
                        source = clock_source(pin.getNet())
                        break
    clock_of_net[net.getId()] = source
    return source


def port(name):
    # bus bits may be stored with escaped brackets
    return block.findBTerm(name) or block.findBTerm(re.sub(r"\[(\d+)\]$", r"\\[\1\\]", name))


def port_behind(net):
    # the port that drives a net through repair buffers
    while net is not None:
        if net.getBTerms():
            return plain(net.getBTerms()[0].getName())
        drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("sg13g2_buf"):
            return ""
        net = drivers[0].findITerm("A").getNet()
    return ""


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
if args.stage == "place":
    unenabled = [plain(f.getName()) for f in scan_flops if port_behind(f.findITerm("SCE").getNet()) != "scan_en"]
    check("scan enable on every scan flop", not unenabled, " ".join(unenabled[:10]))
    chained = set()
    chain_report = []
    chain_faults = []
    def reached(net):
        # scan inputs and ports that a net reaches through repair buffers and hold delay cells
        flops_found, ports_found, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            ports_found += [plain(b.getName()) for b in current.getBTerms()]
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCD":
                    flops_found.append(inst)
                elif iterm.getMTerm().getName() == "A" and re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                    pending.append(inst.findITerm("X").getNet())
        return flops_found, ports_found

    for index in range(CLK_CHAINS + APB_CHAINS):
        domain_expected = "clk" if index < CLK_CHAINS else "apb_pclk"
        net = port(f"scan_in[{index}]").getNet()
        length = 0
        last = None
        domains = set()
        ends_on_port = False
        while True:
            next_flops, next_ports = reached(net)
            if len(next_flops) != 1:
                ends_on_port = not next_flops and f"scan_out[{index}]" in next_ports
                if len(next_flops) > 1:
                    chain_faults.append(f"chain {index} forks after {length} flops")
                break
            flop = next_flops[0]
            if flop.getId() in chained:
                chain_faults.append(f"chain {index} loops at {plain(flop.getName())}")
                break
            chained.add(flop.getId())
            domains.add(clock_source(flop.findITerm("CLK").getNet()))
            length += 1
            last = flop
            net = flop.findITerm("Q").getNet()
        if not ends_on_port:
            chain_faults.append(f"chain {index} does not reach scan_out[{index}]")
        if domains != {domain_expected}:
            chain_faults.append(f"chain {index} in {sorted(domains)}")
        if last is not None and "stage1" in last.getName():
            chain_faults.append(f"chain {index} ends on synchronizer stage {plain(last.getName())}")
        chain_report.append(str(length))
    unchained = len(scan_flops) - len(chained)
    check("scan chains", not chain_faults and unchained == 0,
          f"lengths {' '.join(chain_report)}" + (f", {unchained} flops in no chain" if unchained else "")
          + (f", {'; '.join(chain_faults[:5])}" if chain_faults else ""))

# Utilization: cells without fill, decap and antenna cells, and macros, over the core
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not FILLER.match(inst.getMaster().getName()))
macro_area = sum(m.getMaster().getWidth() * m.getMaster().getHeight() for m in macros)
utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
if args.stage == "place":
    check("utilization", UTILIZATION_PCT - UTILIZATION_MARGIN_PCT <= utilization <= UTILIZATION_PCT,
          f"{utilization:.1f}% (cells {cell_area / dbu / dbu:.0f} um2, macros {macro_area / dbu / dbu:.0f} um2), "
          f"at most {UTILIZATION_PCT:.0f}%")

print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed")
sys.exit(1 if failures else 0)
