import os
import sys

import odb

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SUPPLIES = ("VDD", "VSS")
TOUCH_LIMIT_PCT = 4.0


def fail(message):
    print(f"check_held: FAIL: {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database.getChip().getBlock()


def supply_shapes(block):
    shapes = {}
    for name in SUPPLIES:
        net = block.findNet(name)
        if net is None:
            fail(f"no supply net {name}")
        listed = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getName()
                else:
                    layer = box.getTechLayer().getName()
                listed.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType()))
        if not listed:
            fail(f"supply net {name} has no special wiring")
        shapes[name] = sorted(listed)
    return shapes


def instances(block):
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), master.isBlock())
    return cells


def logic(master):
    return not master.startswith(PHYSICAL)


if len(sys.argv) != 3:
    fail("usage: check_held.py BASE.odb ECO.odb")
base = load(sys.argv[1])
eco = load(sys.argv[2])
failures = []

# macros
base_cells = instances(base)
eco_cells = instances(eco)
macros = [name for name, cell in base_cells.items() if cell[3]]
if not macros:
    fail("the base has no macro")
for name in macros:
    if eco_cells.get(name) != base_cells[name]:
        failures.append(f"macro {name} is {eco_cells.get(name)}, was {base_cells[name]}")
print(f"check_held: {len(macros)} macros compared")

# supply grid, every layer
base_grid = supply_shapes(base)
eco_grid = supply_shapes(eco)
for name in SUPPLIES:
    lost = set(base_grid[name]) - set(eco_grid[name])
    added = set(eco_grid[name]) - set(base_grid[name])
    if lost or added:
        sample = sorted(lost | added)[:3]
        failures.append(f"{name}: {len(lost)} grid shapes lost, {len(added)} added, e.g. {sample}")
    print(f"check_held: {name}, {len(base_grid[name])} grid shapes compared")

# instances touched against the base netlist, without tap, fill and decap
counted = [name for name, cell in base_cells.items() if logic(cell[0])]
added = [name for name, cell in eco_cells.items() if logic(cell[0]) and name not in base_cells]
removed = [name for name in counted if name not in eco_cells]
changed = resized = moved = 0
for name in counted:
    if name not in eco_cells:
        continue
    master, location, orient, _ = base_cells[name]
    now = eco_cells[name]
    if now[0] != master:
        resized += 1
    if now[1:3] != (location, orient):
        moved += 1
    if now[:3] != (master, location, orient):
        changed += 1
touched = len(added) + len(removed) + changed
share = 100.0 * touched / len(counted)
print(f"check_held: {touched} instances touched of {len(counted)} ({share:.2f}%, limit {TOUCH_LIMIT_PCT}%): "
      f"{len(added)} added, {len(removed)} removed, {resized} resized or swapped, {moved} moved")
if share > TOUCH_LIMIT_PCT:
    failures.append(f"{touched} instances touched, {share:.2f}% of {len(counted)}")

for failure in failures:
    print(f"check_held: FAIL: {failure}")
if failures:
    sys.exit(1)
print("check_held: PASS")
