"""Lane B0 routing with every other net held."""

import os
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]

# Read the patched lane from its DEF
# The router can't be told to keep a net's wires, so every net but the
# touched ones becomes a special net with its wires as fixed shapes. Doing
# that on the .odb crashes the router, so this runs in a scratch session.
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{results}/5_4_eco_patched.def")
block = design.getBlock()

with open(f"{results}/5_4_eco_nets.txt") as names:
    touched = [name.strip() for name in names if name.strip()]
for name in touched:
    if block.findNet(name) is None:
        sys.exit(f"Held route: no net {name} in the patched DEF")
print(f"Held route: {len(touched)} nets to route", flush=True)

# Turn every other signal net into fixed special shapes
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire.create(net, "FIXED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox.create(special, via, path_shape.point.x(), path_shape.point.y(), "NONE")
                else:
                    odb.dbSBox.create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                shapes += 1
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"Held route: {held} nets held as {shapes} fixed shapes", flush=True)

# Route the touched nets
# Congestion is allowed, because the held shapes count against every
# global routing cell while only a few nets are routed.
design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString(
    f"detailed_route -output_drc {reports}/5_4_eco_drc.rpt "
    f"-droute_end_iter {os.environ['DETAILED_ROUTE_END_ITERATION']} -verbose 1")

# Check that every touched net with two or more pins has wires
# A net left with its driver alone, such as the A0 factor the consumers
# no longer read, has nothing to route.
unrouted = []
for name in touched:
    net = block.findNet(name)
    if len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None:
        unrouted.append(name)
    elif net.getWire() is None:
        print(f"Held route: {name} has a single pin and no wires", flush=True)
if unrouted:
    sys.exit(f"Held route: unrouted nets {', '.join(unrouted)}")

# Save the scratch routing for the splice
design.evalTclString(f"write_def {results}/5_4_eco_routed.def")
print(f"Held route: wrote {results}/5_4_eco_routed.def", flush=True)
