# deliberate test fault: a copy of an ECO database with one macro moved by one site and one supply strap removed,
# on which eco/check_held.py must fail
import sys

import odb

if len(sys.argv) != 3:
    raise SystemExit("usage: damage_held.py ECO.odb DAMAGED.odb")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setLocation(x + 54, y)
print(f"damage_held: {macro.getName()} moved by 54 dbu")

strap = next(box for box in block.findNet("VDD").getSWires()[0].getWires() if not box.isVia())
print(f"damage_held: VDD {strap.getTechLayer().getName()} shape at {strap.xMin()} {strap.yMin()} removed")
odb.dbSBox.destroy(strap)
odb.write_db(database, sys.argv[2])
