# deliberate test fault: a copy of the post-route edits' database with the route guides of one signal net
# removed, on which flow/eco_route.py must stop before it destroys any wire
import sys

import odb

if len(sys.argv) != 3:
    raise SystemExit("usage: damage_guides.py EDITS.odb DAMAGED.odb")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

net = next(net for net in block.getNets()
           if net.getSigType() == "SIGNAL" and not net.isSpecial() and net.getITermCount() > 1
           and len(list(net.getGuides())) > 0)
count = len(list(net.getGuides()))
net.clearGuides()
if len(list(net.getGuides())) != 0:
    raise SystemExit(f"damage_guides: the guides of {net.getName()} are still there")
print(f"damage_guides: {count} route guides of {net.getName()} removed")
odb.write_db(database, sys.argv[2])
