import hashlib
import os
import re

import odb
from openroad import Design, Tech

out = os.environ.get("ECO_OUT", "build/flow")
route_pass = int(os.environ.get("ECO_PASS", "1"))
source = f"{out}/7_1_eco.odb" if route_pass == 1 else f"{out}/7_2_eco_pass{route_pass - 1}.odb"

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/corners.tcl")
design.readDb(source)
block = design.getBlock()


def drc_pairs(report):
    pairs = []
    with open(report) as lines:
        for line in lines:
            if line.strip().startswith("srcs:"):
                pairs.append({token[4:] for token in line.split()[1:] if token.startswith("net:")})
    return pairs


def listed(path):
    return set(open(path).read().split()) if os.path.exists(path) else set()


# A pass that ended with violations, the router's or those of the check after it (eco_check.py), hands their nets
# to the next one, since a wire that the router did not load can't give way to a new one. Where a routed net that
# no pass opened was moved by the router onto a net it had not loaded (run 18: clock nets, in every pass), only
# that other net is taken up. Opening the moved net again would route all of it anew, with every net near any of
# its branches loaded, and in run 18 each such pass moved other clock nets onto more unloaded nets.
if route_pass > 1:
    opened = listed(f"{out}/eco_open.txt")
    moved = listed(f"{out}/eco_moved.txt") - opened
    names = set()
    for pair in drc_pairs(f"{out}/eco_drc_{route_pass - 1}.rpt"):
        kept = pair & moved
        names.update(pair - kept if len(pair) == 2 and len(kept) == 1 else pair)
    released = 0
    for name in sorted(names):
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"eco: net {name} of the last pass's violations not found")
        if not net.isSpecial() and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            released += 1
    print(f"eco: pass {route_pass}, {released} nets of the last pass's violations lose their wires")

# open, neighbouring and distant nets
# Only the nets that the edits touched have lost their wires (open nets). The router keeps the wires of routed
# nets in its first, incremental iterations and may reroute them later to clear a violation. Loaded with all
# routed nets it runs past the machine's memory in its first iteration (44 GB at a quarter of it, on run 16's
# database). So only the nets with a wire within near_um of an open net's route guides are loaded as routed nets
# (neighbours); a router window (about 4 um, wider in later iterations) that holds an open net sees nothing
# farther. The distant nets give up their wires and cell pins while the router runs and get them back after.
# Holding them as special wiring instead does not serve: the router checks no corner spacing or end-of-line rule
# from such a fixed shape to its own routes (run 16: 57 markers that only sign-off found; passes that took up
# their nets left 58, then 66 new ones).
near_um = 10.0
dbu = block.getDbUnitsPerMicron()
near = int(near_um * dbu)
cell = dbu
# the cells of a 1 um raster that lie within near_um of an open net's guides
near_cells = set()
open_list = []
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial():
        continue
    if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1:
        open_list.append(net)
        for guide in net.getGuides():
            box = guide.getBox()
            for cx in range((box.xMin() - near) // cell, (box.xMax() + near) // cell + 1):
                for cy in range((box.yMin() - near) // cell, (box.yMax() + near) // cell + 1):
                    near_cells.add((cx, cy))


def wire_shapes(wire):
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            yield path_shape.shape


def near_open(wire):
    for shape in wire_shapes(wire):
        box = shape.getBox()
        for cx in range(box.xMin() // cell, box.xMax() // cell + 1):
            for cy in range(box.yMin() // cell, box.yMax() // cell + 1):
                if (cx, cy) in near_cells:
                    return True
    return False


# A wire's geometry, independent of how the router orders its paths: a rerouted neighbour is one whose geometry
# changed.
def wire_signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    for shape in wire_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            name = via.getName()
        else:
            name = shape.getTechLayer().getName()
        shapes.append(f"{name} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}")
    return hashlib.sha1("\n".join(sorted(shapes)).encode()).hexdigest()


distant = []
neighbours = []
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial() or net.getWire() is None:
        continue
    if near_open(net.getWire()):
        neighbours.append(net)
    else:
        distant.append(net)
print(f"eco: {len(open_list)} nets to route, {len(neighbours)} neighbouring nets loaded as routed nets,"
      f" {len(distant)} distant nets set aside")
# every net that a pass routes, for the check after it
rerouted = f"{out}/eco_rerouted.txt"
if route_pass == 1 and os.path.exists(f"{out}/eco_moved.txt"):
    os.remove(f"{out}/eco_moved.txt")
for path in (rerouted, f"{out}/eco_open.txt"):
    with open(path, "w" if route_pass == 1 else "a") as names:
        names.writelines(net.getName() + "\n" for net in open_list)

signatures = {net.getName(): wire_signature(net) for net in neighbours}
distant_signatures = {net.getName(): (net.getWire().length(), net.getWire().count()) for net in distant}


# The router would also read the distant nets' guides, which then join no pin of a routed net (DRT-0218), so they
# are taken off while it runs and put back for the next round.
def net_guides(net):
    return [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(), guide.isJumper(),
             guide.isConnectedToTerm()) for guide in net.getGuides()]


guides = {}
detached = {}
for net in distant:
    guides[net.getName()] = net_guides(net)
    net.clearGuides()
    wire = net.getWire()
    wire.detach()
    iterms = list(net.getITerms())
    for iterm in iterms:
        iterm.disconnect()
    detached[net.getName()] = (wire, iterms)

# route
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
report = f"{out}/eco_drc_{route_pass}.rpt"
if os.path.exists(report):
    os.remove(report)
route = f"detailed_route -output_drc {report} -droute_end_iter 10 -verbose 1"
route_log = f"{out}/eco_route_{route_pass}.txt"
design.evalTclString(f"utl::teeFileBegin {route_log}")
failed = design.evalTclString(f"catch {{{route}}} message") != "0"
design.evalTclString("utl::teeFileEnd")


# distant nets back, with the wires they had
def restore_distant():
    changed = 0
    for net in distant:
        wire, iterms = detached[net.getName()]
        if net.getWire() is not None:
            changed += 1
            continue
        for iterm in iterms:
            iterm.connect(net)
        wire.attach(net)
        for layer, via_layer, box, congested, jumper, connected in guides[net.getName()]:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(connected)
        if (net.getWire().length(), net.getWire().count()) != distant_signatures[net.getName()]:
            changed += 1
    if changed:
        raise SystemExit(f"eco: {changed} distant nets did not get their wires back unchanged")


# The router can stop before routing on a pin that has no access point (DRT-1231), on a net that no pass opened
# (run 18, pass 3: a scan enable pin beside a rerouted clock net). That pin's net loses its wires as well, and the
# next pass routes it with the others.
if failed:
    message = design.evalTclString("set message")
    pins = re.findall(r"Pin (\S+) does not have access point", open(route_log).read())
    if "DRT-1231" not in message or not pins:
        raise SystemExit("eco: detailed route failed: " + message)
    restore_distant()
    with open(report, "w") as entries:
        for pin in pins:
            name, term = pin.rsplit("/", 1)
            inst = block.findInst(name) or block.findInst(name.replace("\\", ""))
            net = inst.findITerm(term).getNet() if inst is not None and inst.findITerm(term) else None
            if net is None:
                raise SystemExit(f"eco: pin {pin} without access point not found on a net")
            entries.write(f"violation type: Access\n    srcs: net:{net.getName()}\n")
            print(f"eco: pin {pin} has no access point, its net {net.getName()} goes to the next pass")
    design.writeDb(f"{out}/7_2_eco_pass{route_pass}.odb")
    raise SystemExit(3)
restore_distant()
# neighbours that the router rerouted join the nets that the check after the pass looks at
moved = [net.getName() for net in neighbours if wire_signature(net) != signatures[net.getName()]]
for path in (rerouted, f"{out}/eco_moved.txt"):
    with open(path, "a") as names:
        names.writelines(name + "\n" for name in moved)
print(f"eco: {len(moved)} neighbouring nets rerouted")
unrouted = [net.getName() for net in block.getNets()
            if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is None
            and net.getITermCount() + net.getBTermCount() > 1]
if unrouted:
    raise SystemExit(f"eco: {len(unrouted)} nets left without wires, first {unrouted[:5]}")
violations = sum(1 for line in open(report) if line.startswith("violation type:"))
print(f"eco: pass {route_pass} ends with {violations} violations")
design.writeDb(f"{out}/7_2_eco_pass{route_pass}.odb")
# status 3: the next pass takes up the nets of the violations; 0: eco_check.py checks the new routes
raise SystemExit(3 if violations else 0)
