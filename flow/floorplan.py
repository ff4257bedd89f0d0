# Macro rows, halos and pins of the demura block
import os
import re

import odb

build_dir = os.environ["BUILD"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build_dir, "2_1_floorplan.odb"))
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return int(round(value * dbu))


# Macro edges sit on whole sites, which are also Metal2 tracks
site = um(0.48)


def site_floor(x):
    return core.xMin() + (x - core.xMin()) // site * site


def site_ceil(x):
    return core.xMin() - (core.xMin() - x) // site * site


# Macros by master, ordered by bank
def bank_of(inst):
    match = re.search(r"gen_bank\\?\[(\d+)\\?\]", inst.getName())
    return int(match.group(1)) if match else 0


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
wide = sorted((m for m in macros if m.getMaster().getName() == "RM_IHPSG13_1P_512x32_c2_bm_bist"), key=bank_of)
narrow = sorted((m for m in macros if m.getMaster().getName() == "RM_IHPSG13_1P_512x16_c2_bm_bist"), key=bank_of)
if len(wide) != 5 or len(narrow) != 5 or len(macros) != 10:
    raise SystemExit(f"expected 5 + 5 SRAM macros, found {len(wide)} + {len(narrow)} of {len(macros)}")

# Row arrangement
# Pixel data flows west to east through the band between the rows: input
# registers at the west pins, the vertical stage and the window at the centre,
# where the read data of all ten macros converge, then the horizontal array
# east of the window and the gray stage and apply towards the east pins. Both
# rows face the band with their pin edges. The north row keeps the wide macros
# in its middle, so the longest read buses come from the narrow ones. The south
# row is split around the pin gap, where the loader and the register file sit
# next to the knot and APB pins.
north_row = [narrow[0], wide[0], wide[1], wide[2], narrow[1]]
south_west = [wide[3], narrow[2]]
south_east = [narrow[3], narrow[4], wide[4]]

# Neighbours stand one blocked 4.8 um channel apart, so their edge shapes never meet
macro_gap = um(4.8)


def row_width(row):
    return sum(m.getMaster().getWidth() for m in row) + macro_gap * (len(row) - 1)


def place_row(row, x, y, orient, from_east=False):
    # left to right from x, or right to left from x when from_east
    for inst in reversed(row) if from_east else row:
        width = inst.getMaster().getWidth()
        left = site_floor(x - width) if from_east else site_ceil(x)
        inst.setOrient(orient)
        inst.setLocation(left, y)
        inst.setPlacementStatus("FIRM")
        x = left - macro_gap if from_east else left + width + macro_gap


macro_height = wide[0].getMaster().getHeight()
north_y = core.yMax() - macro_height
south_y = core.yMin()
place_row(north_row, core.xMin() + (core.dx() - row_width(north_row)) // 2, north_y, "R0")
place_row(south_west, core.xMin(), south_y, "MX")
place_row(south_east, core.xMax(), south_y, "MX", from_east=True)

# Keep-outs on the pin edges
# A 512x32 macro has 188 signal pins on its 417 um pin edge, 77 of them
# functional, and the row's buses run along that edge to the centre. The first
# 20 um below the pins hold no cells: 95 free tracks on Metal3 and Metal5 for
# the pin escapes and buses. The next 20 um are held to 15% during global
# placement. Legalization and repair then fill them to about 40%, which the
# floorplan check allows, with the 32 read-data capture flops of a macro, its
# tie cells and the logic that the placer pulls close to the pins. At 30% the
# gated RTL of release 2.0 legalized to 42% along the south row.
hard_halo = um(20.0)
soft_halo = um(20.0)
soft_density = 15.0


def keep_out(x1, y1, x2, y2, max_density=None):
    blockage = odb.dbBlockage_create(block, x1, y1, x2, y2)
    if max_density is not None:
        blockage.setMaxDensity(max_density)


def row_halo(row, towards_centre):
    x1 = row[0].getBBox().xMin()
    x2 = row[-1].getBBox().xMax()
    if towards_centre > 0:
        edge = row[0].getBBox().yMax()
        keep_out(x1, edge, x2, edge + hard_halo)
        keep_out(x1, edge + hard_halo, x2, edge + hard_halo + soft_halo, soft_density)
    else:
        edge = row[0].getBBox().yMin()
        keep_out(x1, edge - hard_halo, x2, edge)
        keep_out(x1, edge - hard_halo - soft_halo, x2, edge - hard_halo, soft_density)
    for left, right in zip(row, row[1:]):
        box = left.getBBox()
        keep_out(box.xMax(), box.yMin(), right.getBBox().xMin(), box.yMax())


row_halo(north_row, -1)
row_halo(south_west, +1)
row_halo(south_east, +1)

# Pins
# Pins sit on Metal2 on the south edge and on Metal3 on the west and east edges,
# centred on a track, 0.26 um wide and 1 um deep.
pin_width = um(0.26)
pin_depth = um(1.0)
metal2 = tech.findLayer("Metal2")
metal3 = tech.findLayer("Metal3")
track_x = um(0.48)
track_y = um(0.42)


def ports(pattern):
    # bus bits are stored with escaped brackets
    named = [(b.getName().replace("\\", ""), b) for b in block.getBTerms()]
    found = [(name, b) for name, b in named if re.fullmatch(pattern, name)]

    def order(item):
        match = re.fullmatch(r"(.*)\[(\d+)\]", item[0])
        return (match.group(1), int(match.group(2))) if match else (item[0], -1)

    return [b for _, b in sorted(found, key=order)]


def place_pin(bterm, layer, x1, y1, x2, y2):
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")


def side_pins(bterms, low, high, side):
    # spread evenly over [low, high] along the edge, one per track
    step = (high - low) / max(len(bterms) - 1, 1)
    for count, bterm in enumerate(bterms):
        if side == "south":
            x = (int(low + count * step) // track_x) * track_x
            place_pin(bterm, metal2, x - pin_width // 2, die.yMin(), x + pin_width // 2, die.yMin() + pin_depth)
        else:
            y = (int(low + count * step) // track_y) * track_y
            x = die.xMin() if side == "west" else die.xMax() - pin_depth
            place_pin(bterm, metal3, x, y - pin_width // 2, x + pin_depth, y + pin_width // 2)


# Pixel ports span the band between the two rows and their halos
band_low = south_y + macro_height + hard_halo + soft_halo
band_high = north_y - hard_halo - soft_halo
pixel_in = ports(r"pix_in_data\[\d+\]") + ports(r"pix_in_(de|hsync|vsync)")
pixel_out = ports(r"pix_out_data\[\d+\]") + ports(r"pix_out_(de|hsync|vsync)")
side_pins(pixel_in, band_low, band_high, "west")
side_pins(pixel_out, band_low, band_high, "east")

# South gap: test and knot ports to the west of the clock, APB and scan out to the east
gap_low = south_west[-1].getBBox().xMax() + um(15.0)
gap_high = south_east[0].getBBox().xMin() - um(15.0)
gap_centre = (gap_low + gap_high) // 2
west_group = ports(r"scan_in\[\d+\]") + ports(r"scan_en|test_mode") + ports(r"knot_.*")
east_group = ports(r"apb_.*") + ports(r"scan_out\[\d+\]")
side_pins(west_group, gap_low, gap_centre - um(8.0), "south")
side_pins(ports(r"clk|rst_n"), gap_centre - um(2.0), gap_centre + um(2.0), "south")
side_pins(east_group, gap_centre + um(8.0), gap_high, "south")

unplaced = [b.getName() for b in block.getBTerms() if not b.getBPins()]
if unplaced:
    raise SystemExit(f"ports without a pin: {unplaced}")

odb.write_db(db, os.path.join(build_dir, "2_floorplan.odb"))
