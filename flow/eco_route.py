# Post-route route: the database of the post-route edits (7_1_eco) is routed again in full from its route guides,
# in one detailed route with every signal and clock net loaded as an ordinary net, and then filled and written as
# 7_2_route, which the closing swaps (vt_close.tcl) take to 7_eco.
#
# The edits give their new and changed nets fresh guides by an incremental global route (eco.tcl); every other net
# keeps the guides it was routed in. Here every signal and clock wire is destroyed and the router routes the whole
# block from those guides, with the settings of the base's detailed route stage (detail_route.tcl). The router
# then sees every net and checks every design rule between them, the new routes included, and its own final check
# covers the whole block. Routing only the touched nets with their neighbours, in passes, had moved clock nets onto
# nets that the router had not loaded; the check after each pass sent those to the next pass, and in run 27 six
# passes ended with 8 markers.
#
# Environment: ECO_OUT, the folder that holds 7_1_eco.odb and takes the output (default build/flow).
import os

import odb
from openroad import Design, Tech

out = os.environ.get("ECO_OUT", "build/flow")

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/corners.tcl")
design.readDb(f"{out}/7_1_eco.odb")
block = design.getBlock()


def routable(net):
    return (net.getSigType() in ("SIGNAL", "CLOCK") and not net.isSpecial()
            and net.getITermCount() + net.getBTermCount() > 1)


nets = [net for net in block.getNets() if routable(net)]
# a net without guides would be left to the router's own guess, or not routed at all
unguided = [net.getName() for net in nets if len(list(net.getGuides())) == 0]
if unguided:
    raise SystemExit(f"eco_route: {len(unguided)} nets have no route guides, first {unguided[:5]}")
released = 0
for net in block.getNets():
    if net.getSigType() in ("SIGNAL", "CLOCK") and not net.isSpecial() and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        released += 1
print(f"eco_route: {released} nets lose their wires, {len(nets)} nets to route from their guides")

# route, as in the detailed route stage
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
report = f"{out}/eco_route_drc.rpt"
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"detailed_route -output_drc {report} -drc_report_iter_step 5 -verbose 1")

# The router's final report lists what it left; a missing report is a failure, not a clean route.
if not os.path.exists(report):
    raise SystemExit(f"eco_route: the router wrote no report {report}")
violations = sum(1 for line in open(report) if line.startswith("violation type:"))
unrouted = [net.getName() for net in nets if net.getWire() is None]
print(f"eco_route: {violations} violations, {len(unrouted)} nets without wires")
if violations or unrouted:
    design.writeDb(f"{out}/7_2_route_failed.odb")
    raise SystemExit(f"eco_route: route not clean ({violations} violations, {len(unrouted)} unrouted nets,"
                     f" first {unrouted[:5]}); database kept as 7_2_route_failed.odb")

design.evalTclString("check_antennas")
# fill, as in the fill stage
design.evalTclString("filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R"
                     " FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}")
design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")

design.writeDb(f"{out}/7_2_route.odb")
