"""Lane B0 routing with every other net held."""

import os
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
base = os.path.join(results, os.environ["LANE_B0_BASE"])


def fail(message):
    sys.exit(f"Held route: {message}")


def plain(name):
    return name.replace("\\", "")


def wire_shapes(net):
    # Yield each shape of a net's wire with its path point
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape, path_shape.point


def shape_via(shape):
    return shape.getTechVia() or shape.getVia()


def pin_boxes(iterm, layer_name):
    # Place the pin's shapes on one layer in the block
    boxes = []
    transform = iterm.getInst().getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            boxes.append((min(low.x(), high.x()), min(low.y(), high.y()),
                          max(low.x(), high.x()), max(low.y(), high.y())))
    return boxes


# Read the patched lane from its DEF, with every other net's wiring FIXED
# The router keeps a net whose wiring is FIXED and checks every rule against
# it. Held as special shapes, as before run cluster-b0-eco-7, the A0 wires
# got no corner-spacing check, and the splice of cluster-b0-eco-5 kept 19
# such misses. The DEF is rewritten because the router reads the type of
# each wire path, which dbNet.setWireType leaves alone.
with open(f"{results}/5_4_eco_nets.txt") as names:
    touched = [name.strip() for name in names if name.strip()]
touched_plain = {plain(name) for name in touched}
held = 0
net_name = None
in_nets = False
with open(f"{results}/5_4_eco_patched.def") as source, open(f"{results}/5_5_held.def", "w") as held_def:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            text = line.lstrip()
            if text.startswith("- "):
                net_name = plain(text[2:].split()[0])
            elif text.startswith("+ ROUTED") and net_name not in touched_plain:
                line = line.replace("+ ROUTED", "+ FIXED", 1)
                held += 1
        held_def.write(line)

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{results}/5_5_held.def")
block = design.getBlock()
db_tech = block.getTech()
for name in touched:
    if block.findNet(name) is None:
        fail(f"no net {name} in the patched DEF")
print(f"Held route: {held} nets held with FIXED wiring", flush=True)

# Pin the router's threads
# A session made here starts with one thread, whatever openroad was given.
threads = os.environ.get("ROUTE_HELD_THREADS", "")
if not threads.isdigit():
    fail("ROUTE_HELD_THREADS is not set to a thread count")
design.evalTclString(f"set_thread_count {threads}")
print(f"Held route: {len(touched)} nets to route", flush=True)

# Collect A0's pin access on the touched nets
# M1 and its vias are frozen with the cells, so every pin keeps the via that
# A0 gave it, whichever net the pin is on now. The router connects the nets
# from those vias' M2 pads and gives new access only to pins A0 left open.
a0_db = odb.dbDatabase.create()
odb.read_db(a0_db, f"{base}/6_final.odb")
a0 = a0_db.getChip().getBlock()
m2 = db_tech.findLayer("M2")
access = {}
a0_m2 = {}
a0_patches = 0
for name in touched:
    net = a0.findNet(name)
    if net is None:
        continue
    for shape, point in wire_shapes(net):
        if shape.isVia():
            via = shape_via(shape)
            if via.getBottomLayer().getName() != "M1":
                continue
            owners = [iterm for iterm in net.getITerms()
                      if any(x1 <= point.x() <= x2 and y1 <= point.y() <= y2
                             for x1, y1, x2, y2 in pin_boxes(iterm, "M1"))]
            if len(owners) != 1:
                fail(f"{name}: the {via.getName()} at {point.x()} {point.y()} lies on {len(owners)} pins")
            key = (plain(owners[0].getInst().getName()), owners[0].getMTerm().getName())
            access.setdefault(key, []).append((point.x(), point.y(), via.getName()))
        elif shape.getTechLayer().getName() == "M1":
            fail(f"{name} has an M1 wire in A0, which the ECO does not keep")
        elif shape.getTechLayer().getName() == "M2":
            a0_m2.setdefault(name, []).append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    # Add A0's M2 patches, which the path iterator leaves out
    # A patch is a RECT opcode and three operands after a path's first point,
    # and a path opcode holds its layer's id.
    wire = net.getWire()
    layer = x = y = None
    for index in range(wire.length() if wire else 0):
        opcode = wire.getOpcode(index) & 0x1F
        if opcode == 0:
            layer = wire.getData(index)
        elif opcode == 4:
            x = wire.getData(index)
        elif opcode == 5:
            y = wire.getData(index)
        elif opcode == 14 and layer == m2.getId():
            left, bottom, right, top = (wire.getData(index + offset) for offset in range(4))
            a0_m2.setdefault(name, []).append((x + left, y + bottom, x + right, y + top))
            a0_patches += 1
print(f"Held route: A0 gives {sum(len(vias) for vias in access.values())} vias "
      f"on {len(access)} pins of the touched nets, and {a0_patches} M2 patches", flush=True)

# Make landing cells for the kept access
# A landing cell's pin is an access via's M2 pad, or a cell pin's own M2
# shape where A0 reached the pin on M2. A via's cut and M1 pad are the cell's
# obstructions, so that new vias keep their spacing to it. The cell is a
# block, so that the router leaves it out of the standard cells' access
# patterns along the rows.
landing_lib = odb.dbLib.create(block.getDataBase(), "b0_landing", db_tech, "/")
landing_margin = 72
landing_file = open(f"{results}/5_5_landings.txt", "w")
landings = 0


def add_landing(net, key, pins, obstructions, x, y, via_name, patches):
    global landings
    landings += 1
    name = f"b0_landing_{landings}"
    left = min(box[1] for box in pins + obstructions) - landing_margin
    bottom = min(box[2] for box in pins + obstructions) - landing_margin
    right = max(box[3] for box in pins + obstructions) + landing_margin
    top = max(box[4] for box in pins + obstructions) + landing_margin
    master = odb.dbMaster.create(landing_lib, name.upper())
    master.setType("BLOCK")
    master.setWidth(right - left)
    master.setHeight(top - bottom)
    pin = odb.dbMPin.create(odb.dbMTerm.create(master, "L", "INOUT", "SIGNAL"))
    for layer, x1, y1, x2, y2 in pins:
        odb.dbBox.create(pin, layer, x1 - left, y1 - bottom, x2 - left, y2 - bottom)
    for layer, x1, y1, x2, y2 in obstructions:
        odb.dbBox.create(master, layer, x1 - left, y1 - bottom, x2 - left, y2 - bottom)
    master.setFrozen()
    landing = odb.dbInst.create(block, master, name)
    landing.setLocation(left, bottom)
    landing.setPlacementStatus("FIRM")
    landing.findITerm("L").connect(net)
    print(f"{name}\t{net.getName()}\t{key[0]}\t{key[1]}\t{x}\t{y}\t{via_name}\t{patches}", file=landing_file)
    return landing


def a0_covers(low_x, high_x, y, half_width):
    # Tell whether A0's M2 on the touched nets covers a piece of a track
    spans = sorted((x1, x2) for boxes in a0_m2.values() for x1, y1, x2, y2 in boxes
                   if y1 <= y - half_width and y + half_width <= y2 and x1 < high_x and x2 > low_x)
    reach = low_x
    for x1, x2 in spans:
        if x1 > reach:
            return False
        reach = max(reach, x2)
    return reach >= high_x


# Move the touched pins onto landing cells
# A via's pad alone is below M2's minimum area, and the router checks no
# area on a fixed pin, so each pad grows by a patch on each side where A0
# had M2 of the touched nets. Those patches also stand where A0's metal ran
# on, so no new corner comes close to the held wires there.
patch_reach = 23
half_width = m2.getWidth() // 2
opened = []
planned = []
on_m2 = []
for name in touched:
    net = block.findNet(name)
    for iterm in list(net.getITerms()):
        key = (plain(iterm.getInst().getName()), iterm.getMTerm().getName())
        m2_shapes = [(m2, *box) for box in pin_boxes(iterm, "M2")]
        if key not in access and not m2_shapes:
            opened.append(f"{key[0]}/{key[1]}")
            continue
        iterm.getInst().setDoNotTouch(False)
        iterm.disconnect()
        if key not in access:
            on_m2.append(f"{key[0]}/{key[1]}")
            planned.append([net, key, m2_shapes, [], "-", "-", "-", []])
            continue
        for x, y, via_name in access[key]:
            pins = []
            obstructions = []
            via = db_tech.findVia(via_name)
            for box in via.getBoxes():
                shape = (box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                (pins if box.getTechLayer() == via.getTopLayer() else obstructions).append(shape)
            patches = [(left, right) for left, right in ((-patch_reach, 0), (0, patch_reach))
                       if a0_covers(x + left, x + right, y, half_width)]
            if not patches:
                print(f"Held route: no A0 M2 beside the {via_name} at {x} {y} for a patch", flush=True)
            planned.append([net, key, pins, obstructions, x, y, via_name, patches])

# Keep apart the pads that A0 joined
# Two pins that A0 reached on one net may now lie on two nets, and where
# their pads stand on one M2 track, the patches that face each other break
# M2's end-to-end spacing (LEF58_SPACING ENDTOEND 0.031 in the kit's
# technology LEF). A pad with a patch on both sides gives up the facing one,
# since one patch already brings it to M2's minimum area.
end_to_end = round(0.031 * block.getDbUnitsPerMicron())


def m2_span(entry):
    boxes = [(box[1], box[3]) for box in entry[2]]
    boxes += [(entry[4] + left, entry[4] + right) for left, right in entry[7]]
    return min(box[0] for box in boxes), max(box[1] for box in boxes)


def held_m2(ys):
    # Collect the other nets' M2 spans on some tracks
    spans = {y: [] for y in ys}
    for net in block.getNets():
        for shape, point in wire_shapes(net):
            if shape.isVia() or shape.getTechLayer() != m2:
                continue
            for y in ys:
                if shape.yMin() <= y <= shape.yMax():
                    spans[y].append((shape.xMin(), shape.xMax()))
    return spans


tracks = {}
for entry in planned:
    if entry[6] != "-":
        tracks.setdefault(entry[5], []).append(entry)
crowded = []
for y, entries in tracks.items():
    entries.sort(key=lambda entry: m2_span(entry)[0])
    for west, east in zip(entries, entries[1:]):
        if west[0].getName() == east[0].getName() or m2_span(east)[0] - m2_span(west)[1] >= end_to_end:
            continue
        if len(west[7]) == 2:
            west[7].remove((0, patch_reach))
        elif len(east[7]) == 2:
            east[7].remove((-patch_reach, 0))
        else:
            crowded.append((y, west, east))
            continue
        print(f"Held route: pads of {west[0].getName()} and {east[0].getName()} at y {y} now "
              f"{m2_span(east)[0] - m2_span(west)[1]} apart end to end", flush=True)

# Turn a lone facing patch to the pad's other side
# That side must be clear of every other net's M2 on the track by the same
# spacing, since A0 drew no metal of this net there.
if crowded:
    spans = held_m2(sorted({y for y, west, east in crowded}))
    for y, west, east in crowded:
        turned = None
        for entry, facing, away in ((west, (0, patch_reach), (-patch_reach, 0)),
                                    (east, (-patch_reach, 0), (0, patch_reach))):
            low, high = entry[4] + away[0], entry[4] + away[1]
            others = spans[y] + [m2_span(other) for other in tracks[y] if other[0].getName() != entry[0].getName()]
            if all(x2 + end_to_end <= low or x1 >= high + end_to_end for x1, x2 in others):
                entry[7] = [away]
                turned = entry
                break
        gap = m2_span(east)[0] - m2_span(west)[1]
        print(f"Held route: pads of {west[0].getName()} and {east[0].getName()} at y {y} "
              f"{'now' if turned else 'stay'} {gap} apart end to end"
              f"{'' if gap >= end_to_end else ', below the spacing'}", flush=True)

# Keep each pad's corners off other nets' M2
# The router checks nothing between a landing and a held wire, since both
# are fixed, so a patch that ends beside another net's M2 on the next track
# broke M2's corner spacing (LEF58_CORNERSPACING 0.02) in run
# cluster-b0-eco-7, where A0's metal had run on past that corner. Such a pad
# takes the first patch choice that comes within the spacing of no other
# net's M2, held or landing.
corner_spacing = round(0.020 * block.getDbUnitsPerMicron())
reach = 10 * m2.getPitch()
region = (min(entry[4] for entry in planned if entry[6] != "-") - reach,
          min(entry[5] for entry in planned if entry[6] != "-") - reach,
          max(entry[4] for entry in planned if entry[6] != "-") + reach,
          max(entry[5] for entry in planned if entry[6] != "-") + reach) if any(
    entry[6] != "-" for entry in planned) else None


def m2_boxes(net):
    # Collect a net's M2 wires, via pads and patches
    boxes = []
    for shape, point in wire_shapes(net):
        if shape.isVia():
            for box in shape_via(shape).getBoxes():
                if box.getTechLayer() == m2:
                    boxes.append((box.xMin() + point.x(), box.yMin() + point.y(),
                                  box.xMax() + point.x(), box.yMax() + point.y()))
        elif shape.getTechLayer() == m2:
            boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    wire = net.getWire()
    layer = x = y = None
    for index in range(wire.length() if wire else 0):
        opcode = wire.getOpcode(index) & 0x1F
        if opcode == 0:
            layer = wire.getData(index)
        elif opcode == 4:
            x = wire.getData(index)
        elif opcode == 5:
            y = wire.getData(index)
        elif opcode == 14 and layer == m2.getId():
            left, bottom, right, top = (wire.getData(index + offset) for offset in range(4))
            boxes.append((x + left, y + bottom, x + right, y + top))
    return boxes


def pad_box(entry, patches):
    # Merge a pad and its patches, which share one M2 track
    boxes = ([box[1:] for box in entry[2]]
             + [(entry[4] + left, entry[5] - half_width, entry[4] + right, entry[5] + half_width)
                for left, right in patches])
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def corner_clash(pad, nets):
    # Find another net's convex corner diagonal to the pad within the spacing
    # A box's corner that another box of its net runs on past is no corner
    # of the net's metal, so it is skipped.
    x1, y1, x2, y2 = pad
    for name, boxes in nets:
        for ox1, oy1, ox2, oy2 in boxes:
            dx = max(ox1 - x2, x1 - ox2)
            dy = max(oy1 - y2, y1 - oy2)
            if not (0 <= dx < corner_spacing and 0 <= dy < corner_spacing):
                continue
            corner_x, step_x = (ox2, 1) if ox2 <= x1 else (ox1, -1)
            corner_y, step_y = (oy2, 1) if oy2 <= y1 else (oy1, -1)
            runs_on = any(bx1 <= corner_x + step_x <= bx2 and by1 <= corner_y - step_y <= by2
                          or bx1 <= corner_x - step_x <= bx2 and by1 <= corner_y + step_y <= by2
                          for bx1, by1, bx2, by2 in boxes if (bx1, by1, bx2, by2) != (ox1, oy1, ox2, oy2))
            if not runs_on:
                return f"{name} at {corner_x} {corner_y}"
    return None


def track_gap(pad, nets):
    # Measure the pad's gap to other nets' M2 on its own track
    x1, y1, x2, y2 = pad
    gaps = [max(ox1 - x2, x1 - ox2) for name, boxes in nets for ox1, oy1, ox2, oy2 in boxes
            if oy1 < y2 and y1 < oy2]
    return min(gaps, default=end_to_end)


held_near = {}
if region:
    for net in block.getNets():
        if net.isSpecial() or plain(net.getName()) in touched_plain or net.getWire() is None:
            continue
        for box in m2_boxes(net):
            if box[0] < region[2] and region[0] < box[2] and box[1] < region[3] and region[1] < box[3]:
                held_near.setdefault(net.getName(), []).append(box)
moved_patches = []
for entry in planned:
    if entry[6] == "-":
        continue
    window = (entry[4] - reach, entry[5] - reach, entry[4] + reach, entry[5] + reach)
    near = [(name, [box for box in boxes if box[0] < window[2] and window[0] < box[2]
                    and box[1] < window[3] and window[1] < box[3]])
            for name, boxes in held_near.items()]
    near += [(other[0].getName(), [pad_box(other, other[7])]) for other in planned
             if other[0].getName() != entry[0].getName() and other[6] != "-"]
    clash = corner_clash(pad_box(entry, entry[7]), near)
    if clash is None:
        continue
    choices = [[(-patch_reach, 0)], [(0, patch_reach)], [(-patch_reach, 0), (0, patch_reach)]]
    # Keep a pad's gap along its track, where A0 ran no metal of its own
    gap = min(track_gap(pad_box(entry, entry[7]), near), end_to_end)
    fits = [choice for choice in choices if corner_clash(pad_box(entry, choice), near) is None
            and track_gap(pad_box(entry, choice), near) >= gap]
    if fits:
        moved_patches.append(f"{entry[0].getName()} at {entry[4]} {entry[5]} from {clash}")
        entry[7] = fits[0]
    else:
        print(f"Held route: every patch of the pad of {entry[0].getName()} at {entry[4]} {entry[5]} "
              f"comes within corner spacing of {clash}", flush=True)
print(f"Held route: {len(moved_patches)} patches moved off other nets' corners"
      f"{': ' + '; '.join(moved_patches) if moved_patches else ''}", flush=True)

# Make the planned landing cells in order
for net, key, pins, obstructions, x, y, via_name, patches in planned:
    if via_name != "-":
        pins = pins + [(m2, x + left, y - half_width, x + right, y + half_width) for left, right in patches]
    add_landing(net, key, pins, obstructions, x, y, via_name,
                ",".join(f"{left}:{right}" for left, right in patches) or "-")
landing_file.close()
print(f"Held route: {landings} landing cells, {len(on_m2)} of them on M2 pins: {', '.join(on_m2)}", flush=True)
print(f"Held route: new access for {len(opened)} pins: {', '.join(opened)}", flush=True)

# Narrow each newly accessed pin to where a VIA12 fits inside it
# M1 stays as A0 drew it only where a new VIA12's M1 pad lies wholly inside
# the pin's M1 shape. The router may give an access via a pad that reaches
# past the pin (14 of 24 on cluster-route-5), so in this session each such
# pin's cell gives way to a stand-in of the same name and place, whose
# master copies the cell's but for that pin's M1. The pin keeps only the
# shapes that can hold a pad, each cut at both ends by half the pad's
# height, so that every access point on it puts the pad inside in that
# direction. An M1 obstruction on each side, one spacing away, keeps the pad
# inside across. The splice checks every new pad against the real pin. A
# stand-in replaces the cell rather than swapping its master, since the
# timer's swap callback crashes on a master without Liberty.
via12 = db_tech.findVia("VIA12")
via12_pad = [box for box in via12.getBoxes() if box.getTechLayer().getName() == "M1"][0]
pad_width, pad_height = via12_pad.xMax() - via12_pad.xMin(), via12_pad.yMax() - via12_pad.yMin()
m1 = db_tech.findLayer("M1")
m1_spacing = m1.getSpacing()
m1_width = m1.getWidth()


def via_band(box):
    # Cut an M1 rectangle to the pad centres it can hold along its height
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if x2 - x1 < pad_width or y2 - y1 < pad_height:
        return None
    low, high = y1 + pad_height // 2, y2 - (pad_height - pad_height // 2)
    # Give a one-point band some height, since the pad covers it
    if low == high:
        low, high = low - 1, high + 1
    return x1, low, x2, high


def side_fences(full, shapes):
    # Place an obstruction one spacing beside each long side of a shape
    # A fence that would cover another of the pin's shapes is left out.
    x1, y1, x2, y2 = full
    fences = [(x1 - m1_spacing - m1_width, y1, x1 - m1_spacing, y2),
              (x2 + m1_spacing, y1, x2 + m1_spacing + m1_width, y2)]
    return [fence for fence in fences
            if not any(fence[0] < other[2] and other[0] < fence[2] and fence[1] < other[3] and other[1] < fence[3]
                       for other in shapes if other is not full)]


def bbox(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


narrowed = 0
for text in opened:
    inst_name, pin_name = text.rsplit("/", 1)
    cell = block.findInst(inst_name)
    if cell is None:
        cell = next((other for other in block.getInsts() if plain(other.getName()) == inst_name), None)
    if cell is None:
        fail(f"no instance {inst_name} for new access")
    source = cell.getMaster()
    narrowed += 1

    # Copy the master with the pin's M1 cut to its bands
    master = odb.dbMaster.create(landing_lib, f"B0_ACCESS_{narrowed}")
    master.setType(source.getType())
    master.setWidth(source.getWidth())
    master.setHeight(source.getHeight())
    if source.getSymmetryX():
        master.setSymmetryX()
    if source.getSymmetryY():
        master.setSymmetryY()
    if source.getSite() is not None:
        master.setSite(source.getSite())
    bands = []
    for mterm in source.getMTerms():
        copy = odb.dbMTerm.create(master, mterm.getName(), mterm.getIoType(), mterm.getSigType())
        for mpin in mterm.getMPins():
            pin = odb.dbMPin.create(copy)
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    fail(f"{source.getName()}/{mterm.getName()} has a via in its pin")
                shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if mterm.getName() == pin_name and layer.getName() == "M1":
                    band = via_band(box)
                    if band is None:
                        continue
                    bands.append((band, shape))
                    shape = band
                odb.dbBox.create(pin, layer, *shape)
    for box in source.getObstructions():
        if box.getTechLayer() is None:
            fail(f"{source.getName()} has a via in its obstructions")
        odb.dbBox.create(master, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if not bands:
        fail(f"{text}: no M1 shape of {source.getName()}/{pin_name} holds a VIA12's M1 pad")
    shapes = [full for band, full in bands]
    fences = [fence for full in shapes for fence in side_fences(full, shapes)]
    for fence in fences:
        odb.dbBox.create(master, m1, *fence)
    master.setFrozen()

    # Put the stand-in in the cell's place, on the cell's nets
    # Only the narrowed pin may carry a signal, since every other pin of the
    # cell that the router must reach has moved to a landing. The stand-in
    # takes the cell's name, so that markers and the routed DEF name the cell.
    place = (cell.getOrient(), cell.getLocation(), bbox(cell))
    nets = []
    routed_net = None
    for iterm in list(cell.getITerms()):
        net = iterm.getNet()
        if net is None:
            continue
        if iterm.getSigType() not in ("POWER", "GROUND"):
            if iterm.getMTerm().getName() != pin_name:
                fail(f"{text}: {iterm.getMTerm().getName()} of the same cell is on {net.getName()} too")
            routed_net = net
        nets.append((iterm.getMTerm().getName(), net))
        iterm.disconnect()
    if routed_net is None:
        fail(f"{text} is on no net")
    cell_name = cell.getName()
    cell.setDoNotTouch(False)
    odb.dbInst.destroy(cell)
    stand_in = odb.dbInst.create(block, master, cell_name)
    stand_in.setOrient(place[0])
    stand_in.setLocation(*place[1])
    stand_in.setPlacementStatus("FIRM")
    if bbox(stand_in) != place[2]:
        fail(f"{text}: the stand-in does not lie on the cell")
    for term_name, net in nets:
        stand_in.findITerm(term_name).connect(net)
    print(f"Held route: {text} stands in with {len(bands)} bands of {source.getName()}/{pin_name} "
          f"and {len(fences)} fences", flush=True)
print(f"Held route: {narrowed} pins narrowed for new access", flush=True)

# Take a net left with one pin off its landing
# The router wants access to every pin of a routed net, so the landing of a
# lone pin stays as an unconnected obstacle, and the splice draws its via
# and patches.
alone_file = open(f"{results}/5_5_landings.txt", "a")
for name in touched:
    net = block.findNet(name)
    terms = list(net.getITerms()) + list(net.getBTerms())
    if len(terms) == 1 and terms[0].getInst().getName().startswith("b0_landing_"):
        terms[0].disconnect()
        print(f"alone\t{name}", file=alone_file)
        print(f"Held route: {name} keeps one pin and only its A0 via", flush=True)
alone_file.close()

# Keep the touched nets out of the last rounds' splice markers
# The router checks no corner spacing between a held wire and a new one, so
# a marker that only the spliced database shows becomes an obstruction on
# its layer, grown by the rule's 20 nm. A keep-out on or just above a
# landing pad is left out where it covers half the pad or more, since the
# pad's net must still reach it. A landing on a cell's long M2 pin keeps
# the rest of the pin, which run b0-pads-1 needed at an XOR2's input.
keepout_path = f"{results}/5_5_keepouts.txt"
keepout_grow = round(0.020 * block.getDbUnitsPerMicron())
landing_pads = []
for inst in block.getInsts():
    if inst.getName().startswith("b0_landing_"):
        x, y = inst.getLocation()
        for mpin in inst.getMaster().findMTerm("L").getMPins():
            boxes = [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y) for box in mpin.getGeometry()]
            levels = {box.getTechLayer().getRoutingLevel() for box in mpin.getGeometry()}
            for pad_level in levels:
                landing_pads.append((pad_level, boxes))


def covered(box, pads):
    # Tell how much of a landing's pads a box covers, as a share of their area
    total = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in pads)
    inside = sum(max(0, min(x2, box[2]) - max(x1, box[0])) * max(0, min(y2, box[3]) - max(y1, box[1]))
                 for x1, y1, x2, y2 in pads)
    return inside / total if total else 0.0


kept_out = []
left_out = []
if os.path.exists(keepout_path):
    with open(keepout_path) as lines:
        for line in lines:
            layer_name, *coordinates = line.split()
            layer = db_tech.findLayer(layer_name)
            if layer is None or len(coordinates) != 4:
                fail(f"unreadable keep-out '{line.strip()}'")
            x1, y1, x2, y2 = (round(float(value) * block.getDbUnitsPerMicron()) for value in coordinates)
            box = (x1 - keepout_grow, y1 - keepout_grow, x2 + keepout_grow, y2 + keepout_grow)
            level = layer.getRoutingLevel()
            if any(pad_level in (level, level - 1) and covered(box, pads) >= 0.5
                   for pad_level, pads in landing_pads):
                left_out.append(line.strip())
                continue
            odb.dbObstruction_create(block, layer, *box)
            kept_out.append(line.strip())
print(f"Held route: {len(kept_out)} keep-outs at earlier splice markers, {len(left_out)} left out at landing pads"
      f"{': ' + '; '.join(left_out) if left_out else ''}", flush=True)

# Route the touched nets
# Congestion is allowed, because the held shapes count against every
# global routing cell while only a few nets are routed.
design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString(
    f"detailed_route -output_drc {reports}/5_4_eco_drc.rpt "
    f"-droute_end_iter {os.environ['DETAILED_ROUTE_END_ITERATION']} -verbose 1")

# Check that every touched net with two or more pins has wires
unrouted = []
for name in touched:
    net = block.findNet(name)
    if len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None:
        unrouted.append(name)
if unrouted:
    fail(f"unrouted nets {', '.join(unrouted)}")

# Save the scratch routing for the splice
design.evalTclString(f"write_def {results}/5_4_eco_routed.def")
print(f"Held route: wrote {results}/5_4_eco_routed.def", flush=True)
