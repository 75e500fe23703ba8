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

# Read the landing cells of the held route
# Each landing cell stands for a pin that keeps its A0 access, and the
# splice puts the pin back on the net with the A0 via under the new wires.
landings = {}
alone = set()
with open(f"{results}/5_5_landings.txt") as lines:
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "alone":
            alone.add(fields[1])
        else:
            landings[fields[0]] = fields[1:]
print(f"Splice: {len(landings)} landing cells, {len(alone)} nets with one pin", flush=True)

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
    # Compare the entry's pins, landings replaced, with the patched database's
    pins = set()
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        inst, pin = tokens[at + 1], tokens[at + 2]
        if inst in landings:
            if landings[inst][0] != net.getName():
                fail(f"{inst} is on {net.getName()}, not {landings[inst][0]}")
            inst, pin = landings[inst][1], landings[inst][2]
        pins.add((inst, pin))
        at += 4
    if net.getName() in alone:
        pins |= {(fields[1], fields[2]) for fields in landings.values() if fields[0] == net.getName()}
    own = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()
           if iterm.getSigType() not in ("POWER", "GROUND")}
    own |= {("PIN", bterm.getName()) for bterm in net.getBTerms()}
    unescaped = {(inst.replace("\\", ""), pin) for inst, pin in pins}
    if unescaped != {(inst.replace("\\", ""), pin) for inst, pin in own}:
        fail(f"{net.getName()} has other pins in the scratch routing")


def encode(net, tokens):
    # Write the entry's routing into the net's new wire
    kept = [fields for fields in landings.values() if fields[0] == net.getName() and fields[5] != "-"]
    if "ROUTED" not in tokens and not kept:
        return 0
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    at = tokens.index("ROUTED") - 1 if "ROUTED" in tokens else len(tokens)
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

    # Put back the A0 vias and their patches
    half_width = tech.findLayer("M2").getWidth() // 2
    for fields in kept:
        encoder.newPath(tech.findLayer("M1"), "ROUTED")
        encoder.addPoint(int(fields[3]), int(fields[4]))
        encoder.addTechVia(tech.findVia(fields[5]))
        segments += 1
        for patch in fields[6].split(",") if fields[6] != "-" else []:
            left, right = (int(value) for value in patch.split(":"))
            encoder.newPath(tech.findLayer("M2"), "ROUTED")
            encoder.addPoint(int(fields[3]), int(fields[4]))
            encoder.addRect(left, -half_width, right, half_width)
            segments += 1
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

# Compare the touched nets' M1 vias with A0's
# The net's name is not part of the mask, so a via counts as kept wherever
# it sits at the same place on any touched net.
def m1_vias(block, names):
    found = {}
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                via = path_shape.shape.getTechVia() or path_shape.shape.getVia()
                if path_shape.shape.isVia() and via.getBottomLayer().getName() == "M1":
                    found[(via.getName(), path_shape.point.x(), path_shape.point.y())] = name
    return found


def pin_at(block, via_name, x, y):
    # Name the M1 pins under a via's M1 pad and tell whether they cover it
    via = tech.findVia(via_name)
    pad = [box for box in via.getBoxes() if box.getTechLayer().getName() == "M1"][0]
    low_x, low_y, high_x, high_y = x + pad.xMin(), y + pad.yMin(), x + pad.xMax(), y + pad.yMax()
    names = []
    rects = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() < low_x or box.xMin() > high_x or box.yMax() < low_y or box.yMin() > high_y:
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is None or shape.getTechLayer().getName() != "M1":
                        continue
                    low = odb.Point(shape.xMin(), shape.yMin())
                    high = odb.Point(shape.xMax(), shape.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    rect = (min(low.x(), high.x()), min(low.y(), high.y()),
                            max(low.x(), high.x()), max(low.y(), high.y()))
                    if rect[0] < high_x and rect[2] > low_x and rect[1] < high_y and rect[3] > low_y:
                        names.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                        rects.append(rect)
    inside = all(any(r[0] <= px and px + 1 <= r[2] and r[1] <= py and py + 1 <= r[3] for r in rects)
                 for px in range(low_x, high_x) for py in range(low_y, high_y))
    return sorted(set(names)), inside


a0 = read_db(f"{base}/6_final.odb").getChip().getBlock()
before = m1_vias(a0, touched)
after = m1_vias(block, touched)
lost = sorted(set(before) - set(after))
for via_name, x, y in lost:
    print(f"Splice: {via_name} of {before[(via_name, x, y)]} lost at {x} {y}", flush=True)
if lost:
    fail(f"{len(lost)} A0 vias on M1 lost")
# Fail on a new via whose M1 pad reaches past its pin
# Such a pad adds M1 metal, which a metal-only B0 may not change.
past = []
new_vias = sorted(set(after) - set(before))
for via_name, x, y in new_vias:
    pins, inside = pin_at(block, via_name, x, y)
    print(f"Splice: new {via_name} of {after[(via_name, x, y)]} at {x} {y} on {', '.join(pins)}, "
          f"M1 pad {'inside' if inside else 'past'} the pin", flush=True)
    if not inside or not pins:
        past.append(after[(via_name, x, y)])
print(f"Splice: {len(before)} A0 vias on M1 kept, {len(new_vias)} new, "
      f"{len(new_vias) - len(past)} of them with the M1 pad wholly inside the pin", flush=True)
if past:
    fail(f"{len(past)} new vias with an M1 pad past the pin, on {', '.join(past)}")

# Check that every other net keeps its A0 wiring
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
