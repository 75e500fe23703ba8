"""Lane B0 wiring splice."""

import hashlib
import os
import sys

import odb

results = os.environ["RESULTS_DIR"]
base = os.path.join(results, os.environ["LANE_B0_BASE"])


def fail(message):
    sys.exit(f"Splice: {message}")


def read_db(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def wire_digest(net):
    wire = net.getWire()
    if wire is None:
        return "none"
    data = " ".join(f"{wire.getOpcode(i)}:{wire.getData(i)}" for i in range(wire.length()))
    return hashlib.sha1(data.encode()).hexdigest()


# Read the patched lane and the touched nets
db = read_db(f"{results}/5_4_eco_patched.odb")
block = db.getChip().getBlock()
tech = db.getTech()
with open(f"{results}/5_4_eco_nets.txt") as names:
    touched = [name.strip() for name in names if name.strip()]

# Collect the touched nets' entries from the scratch routing
entries = {}
with open(f"{results}/5_4_eco_routed.def") as routed:
    in_nets = False
    current = None
    for line in routed:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        tokens = line.split()
        if tokens and tokens[0] == "-":
            current = tokens[1] if tokens[1] in touched else None
            if current is not None:
                entries[current] = []
        if current is not None:
            entries[current].extend(tokens)
missing = [name for name in touched if name not in entries]
if missing:
    fail(f"no routed entry for {', '.join(missing)}")


def check_pins(net, tokens):
    # Compare the entry's pins with the patched database's
    pins = set()
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        pins.add((tokens[at + 1], tokens[at + 2]))
        at += 4
    own = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()
           if iterm.getSigType() not in ("POWER", "GROUND")}
    own |= {("PIN", bterm.getName()) for bterm in net.getBTerms()}
    unescaped = {(inst.replace("\\", ""), pin) for inst, pin in pins}
    if unescaped != {(inst.replace("\\", ""), pin) for inst, pin in own}:
        fail(f"{net.getName()} has other pins in the scratch routing")


def encode(net, tokens):
    # Write the entry's routing into the net's new wire
    if "ROUTED" not in tokens:
        return 0
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    at = tokens.index("ROUTED") - 1
    x = y = None
    segments = 0
    while at < len(tokens):
        token = tokens[at]
        if token == ";":
            break
        if token in ("+", "NEW"):
            if token == "+":
                at += 1
                if tokens[at] not in ("ROUTED", "FIXED", "COVER"):
                    fail(f"{net.getName()}: unexpected + {tokens[at]}")
                wire_type = tokens[at]
            layer = tech.findLayer(tokens[at + 1])
            if layer is None:
                fail(f"{net.getName()}: unknown layer {tokens[at + 1]}")
            encoder.newPath(layer, wire_type)
            segments += 1
            at += 2
        elif token == "(":
            end = tokens.index(")", at)
            values = tokens[at + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]), 0)
            elif len(values) == 2:
                encoder.addPoint(x, y)
            else:
                fail(f"{net.getName()}: unexpected point {' '.join(values)}")
            at = end + 1
        elif token == "RECT":
            box = [int(value) for value in tokens[at + 2:at + 6]]
            encoder.addRect(*box)
            at += 7
        elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
            fail(f"{net.getName()}: {token} is not handled")
        else:
            tech_via = tech.findVia(token)
            if tech_via is not None:
                encoder.addTechVia(tech_via)
            elif block.findVia(token) is not None:
                encoder.addVia(block.findVia(token))
            else:
                fail(f"{net.getName()}: unknown via {token}")
            at += 1
    encoder.end()
    return segments


# Splice the new wiring into the patched lane
for name in touched:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the patched lane")
    if net.getWire() is not None:
        fail(f"{name} still has its A0 wires")
    check_pins(net, entries[name])
    segments = encode(net, entries[name])
    print(f"Splice: {name}, {segments} paths", flush=True)

# Check that every other net keeps its A0 wiring
a0 = read_db(f"{base}/6_final.odb").getChip().getBlock()
changed = []
for net in a0.getNets():
    if net.getName() in touched or net.getSigType() in ("POWER", "GROUND"):
        continue
    patched = block.findNet(net.getName())
    if patched is None or wire_digest(patched) != wire_digest(net):
        changed.append(net.getName())
if changed:
    fail(f"{len(changed)} held nets lost their A0 wiring: {', '.join(changed[:10])}")
print(f"Splice: every other net keeps its A0 wiring", flush=True)

odb.write_db(db, f"{results}/6_1_fill.odb")
print(f"Splice: wrote {results}/6_1_fill.odb", flush=True)
