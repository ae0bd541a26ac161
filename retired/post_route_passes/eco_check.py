# Check after a clean post-route pass. The router checks only what its windows load, and run 16's post-route
# route, which held every untouched net as special wiring, left 57 corner-spacing and end-of-line markers (M2 to
# M5) between its routes and held wires that only sign-off found. Here every net is an ordinary wire again, and
# the design rules are checked in 25 um windows around the wires of every net that a pass routed. A marker between
# two nets, one of them routed by a pass, that the stage's start does not have too, goes into the pass's report,
# and status 3 sends its nets to the next pass; with none, the database gets its fill and is written as 7_eco.
import hashlib
import os
import re
import subprocess

import odb
from openroad import Design, Tech

out = os.environ.get("ECO_OUT", "build/flow")
route_pass = int(os.environ["ECO_PASS"])
source = f"{out}/7_2_eco_pass{route_pass}.odb"
tile_um = 25
halo_um = 2
workers = 2
threads = 4

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/corners.tcl")
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
tile = tile_um * dbu
halo = halo_um * dbu



# A net is rerouted when its wire's geometry differs from the stage's start (7_1_eco), independent of the order of
# its paths, or when it had none there. The router also moves nets that no pass opened (run 17: a clock net 29 um
# from any open net, rerouted onto two nets that the router had not loaded), so the set is measured here and not
# taken from the router's passes.
def wire_signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                name = (shape.getTechVia() or shape.getVia()).getName()
            else:
                name = shape.getTechLayer().getName()
            shapes.append(f"{name} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}")
    return hashlib.sha1("\n".join(sorted(shapes)).encode()).hexdigest()


start_db = odb.dbDatabase.create()
odb.read_db(start_db, f"{out}/7_1_eco.odb")
start_block = start_db.getChip().getBlock()
start_signatures = {net.getName(): wire_signature(net) for net in start_block.getNets()
                    if net.getSigType() in ("SIGNAL", "CLOCK")}
odb.dbDatabase.destroy(start_db)
rerouted = set()
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
        continue
    if start_signatures.get(net.getName()) != wire_signature(net):
        rerouted.add(net.getName())
if not rerouted:
    raise SystemExit("eco_check: no net differs from the start")

# the windows that the new routes cross, each shape grown by 1 um
tiles = set()
for name in rerouted:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        raise SystemExit(f"eco_check: rerouted net {name} missing or without wires")
    path_itr = odb.dbWirePathItr()
    path_itr.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            box = path_shape.shape.getBox()
            for tx in range((box.xMin() - dbu - die.xMin()) // tile, (box.xMax() + dbu - die.xMin()) // tile + 1):
                for ty in range((box.yMin() - dbu - die.yMin()) // tile,
                                (box.yMax() + dbu - die.yMin()) // tile + 1):
                    if 0 <= tx * tile < die.dx() and 0 <= ty * tile < die.dy():
                        tiles.add((tx, ty))
tiles = sorted(tiles)
print(f"eco_check: {len(rerouted)} rerouted nets cross {len(tiles)} windows of {tile_um} um")


def core(t):
    x0, y0 = die.xMin() + t[0] * tile, die.yMin() + t[1] * tile
    return x0, y0, min(x0 + tile, die.xMax()), min(y0 + tile, die.yMax())


def window(t):
    x0, y0, x1, y1 = core(t)
    return (max(x0 - halo, die.xMin()), max(y0 - halo, die.yMin()), min(x1 + halo, die.xMax()),
            min(y1 + halo, die.yMax()))


# Each database is checked by workers in parallel, each with its share of the windows: the pass's database, and the
# post-route stage's start (7_1_eco), whose markers between routed nets are the routed base's and not this
# stage's. The checker's markers depend a little on where its windows cut the layout, so a marker counts only if
# the start has none of the same kind, layer, place and nets.
check_dir = f"{out}/eco_check_{route_pass}"
os.makedirs(check_dir, exist_ok=True)
for old in os.listdir(check_dir):
    os.remove(os.path.join(check_dir, old))


def start_checks(database, tag):
    procs = []
    for k in range(workers):
        share = tiles[k::workers]
        if not share:
            continue
        with open(f"{check_dir}/{tag}_boxes{k}.txt", "w") as boxes:
            for t in share:
                boxes.write(" ".join(str(v) for v in window(t)) + "\n")
        env = dict(os.environ, CHECK_THREADS=str(threads), ODB=database, BOXES=f"{check_dir}/{tag}_boxes{k}.txt",
                   OUT_PREFIX=f"{check_dir}/{tag}{k}_")
        log = open(f"{check_dir}/{tag}_worker{k}.log", "w")
        procs.append((k, share, subprocess.Popen(
            ["openroad", "-no_splash", "-no_init", "-exit", "flow/route_check.tcl"],
            env=env, stdout=log, stderr=subprocess.STDOUT)))
    return procs


def collect(procs, tag, keep_all):
    failed = [k for k, _, proc in procs if proc.wait() != 0]
    if failed:
        raise SystemExit(f"eco_check: {tag} check workers {failed} failed, see {check_dir}/{tag}_worker*.log")
    found = {}
    for k, share, _ in procs:
        for n, t in enumerate(share):
            report = f"{check_dir}/{tag}{k}_{n}.rpt"
            if not os.path.exists(report):
                raise SystemExit(f"eco_check: {report} missing")
            x0, y0, x1, y1 = core(t)
            for entry in open(report).read().split("violation type:")[1:]:
                kind = entry.split("\n")[0].strip()
                srcs = re.search(r"srcs:(.*)", entry)
                bbox = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
                if srcs is None or bbox is None:
                    raise SystemExit(f"eco_check: unparsed entry in {report}: {entry[:200]}")
                nets = tuple(sorted({token[4:] for token in srcs.group(1).split() if token.startswith("net:")}))
                cx = (float(bbox.group(1)) + float(bbox.group(3))) / 2 * dbu
                cy = (float(bbox.group(2)) + float(bbox.group(4))) / 2 * dbu
                # markers on one net alone are not this stage's, nor those that no pass routed
                if len(nets) < 2 or not (x0 <= cx < x1 and y0 <= cy < y1):
                    continue
                if not keep_all and not rerouted.intersection(nets):
                    continue
                found[(kind, bbox.group(5), bbox.groups()[:4], nets)] = entry
    return found


new_procs = start_checks(source, "pass")
base_procs = start_checks(f"{out}/7_1_eco.odb", "start")
found = collect(new_procs, "pass", False)
base = collect(base_procs, "start", True)
markers = {key: entry for key, entry in found.items() if key not in base}
print(f"eco_check: {len(found)} markers touch rerouted nets, {len(found) - len(markers)} of them also in the start")
print(f"eco_check: pass {route_pass}, {len(markers)} markers between new routes and other nets")
for kind, layer, box, nets in sorted(markers):
    print(f"  {kind}/{layer}: {' and '.join(nets)} at {box[0]} {box[1]}")
if markers:
    with open(f"{out}/eco_drc_{route_pass}.rpt", "a") as report:
        for entry in markers.values():
            report.write("violation type:" + entry)
    raise SystemExit(3)

design.evalTclString("check_antennas")
# fill, as in the fill stage
design.evalTclString("filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R"
                     " FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}")
design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")

design.writeDb(f"{out}/7_eco.odb")
design.evalTclString(f"write_def {out}/7_eco.def")
design.evalTclString(f"write_verilog {out}/7_eco.v")
