# Damaged copies of a fixed database, one fault each, for tests/fix/bad_inputs.sh
import json
import os
import sys

import odb

source, change_path, out = sys.argv[1:4]
with open(change_path) as stream:
    change = json.load(stream)


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    return db, db.getChip().getBlock()


def unlock(inst, net):
    inst.setDoNotTouch(False)
    if net is not None:
        net.setDoNotTouch(False)


def save(db, name):
    odb.write_db(db, os.path.join(out, f"{name}.odb"))
    print(f"wrote {name}")


# The used spare loses the tie on A1
db, block = load()
spare = block.findInst(change["spare"])
pin = spare.findITerm("A1")
unlock(spare, pin.getNet())
pin.disconnect()
spare.setDoNotTouch(True)
save(db, "tie_removed")

# A1 moves to another tie net of the module
db, block = load()
spare = block.findInst(change["spare"])
pin = spare.findITerm("A1")
unlock(spare, pin.getNet())
pin.disconnect()
other = block.findNet(change["tie"].replace("_lo2", "_lo1"))
other.setDoNotTouch(False)
pin.connect(other)
save(db, "tie_moved")

# Another spare, far away, loses a tie
db, block = load()
victim = block.findInst("spare_r0c00_nand0")
pin = victim.findITerm("A")
net = pin.getNet()
unlock(victim, net)
pin.disconnect()
lone = odb.dbNet_create(block, "damage_spare_input")
pin.connect(lone)
save(db, "other_spare")

# A signal net that the fix does not touch loses its wire
db, block = load()
for net in block.getNets():
    if net.getName().startswith("u_interp.u_apply") and net.getWire() is not None and not net.isSpecial():
        odb.dbWire_destroy(net.getWire())
        print(f"unrouted {net.getName()}")
        break
save(db, "net_unrouted")

# A clock net loses its wire
db, block = load()
clock = block.findNet("clk")
for iterm in clock.getITerms():
    inst = iterm.getInst()
    if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf"):
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None and output.getNet().getWire() is not None:
                odb.dbWire_destroy(output.getNet().getWire())
                print(f"unrouted clock net {output.getNet().getName()}")
                break
        break
save(db, "clock_unrouted")

# A filler cell moves by one site
db, block = load()
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_fill_1"):
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 480, y)
        print(f"moved {inst.getName()}")
        break
save(db, "filler_moved")
