"""Implementation target check."""

import argparse
import os
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY_FOLDER = PLATFORM / "lib" / "NLDM"

# Implementation targets
# The utilization band of 3 points is about 8% of the lane's cell area, the
# least that the clock tree and repair add to a placed design. The outline
# may differ from 1.5:1 by 1%, because the die is rounded to whole rows.
UTILIZATION = 0.52
UTILIZATION_BAND = 0.03
OUTLINE_RATIO = 1.5
OUTLINE_TOLERANCE = 0.01
CHANNEL_MAX_UM = 10.0
LANES = 8
LANE_SRAMS = {"fakeram7_256x32": 2, "fakeram7_128x64": 1}
SLVT_SHARE_MAX = 0.25
SPARE_SHARE_MIN = 0.02
RESERVE_PS = 100.0

# Final databases
# Each level ends with a routed ECO, which the flow writes as a variant.
FINAL_VARIANT = {"lane": "eco", "cluster": "eco"}

# Port orders
LANE_PORT_GROUPS = ("req_", "rsp_", "bank0_", "bank1_", "bc_", "cfg_")
LANE_CLOCK_PORT = "clk"
ROUTER_ORDER = (
    ("clk", "link_clk", "rst_n", "link_rst_n"),
    ("link_rx_valid", "link_rx_ready", "link_rx_data"),
    ("link_tx_valid", "link_tx_ready", "link_tx_data"),
    ("status_busy", "status_error", "status_link_up", "status_lockstep"),
    ("scan_en", "test_mode", "scan_in", "scan_out"),
)

# Registers at the ends of the B0 paths
LANE_STALL_OPERANDS = "u_execute/results_in_flight* u_store_queue/*count*"
CLUSTER_ARBITRATION_STATE = ("u_xbar_request/g_queue*.payload* u_xbar_request/g_queue*.bank_onehot* "
                             "u_xbar_request/head_valid* u_xbar_request/g_bank*.u_arbiter/priority_mask*")

PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")
PLACED = ("PLACED", "LOCKED", "FIRM")

misses = []


class CheckError(Exception):
    pass


def judge(item, passed, figure):
    print(f"{item}: {figure}: {'pass' if passed else 'MISS'}", flush=True)
    if not passed:
        misses.append(item)


def um(value, dbu):
    return value / dbu


def split_bus(name):
    match = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name)
    if not match:
        raise CheckError(f"port {name} has no readable name")
    return match.group(1), int(match.group(2) or 0)


def is_physical_only(master):
    kind = master.getType()
    return kind in PHYSICAL_ONLY or kind.startswith("ENDCAP")


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not is_physical_only(inst.getMaster())]


def inside(box, area):
    return (box.xMin() >= area.xMin() and box.yMin() >= area.yMin()
            and box.xMax() <= area.xMax() and box.yMax() <= area.yMax())


def slow_libraries(level):
    libraries = []
    for flavour in ("L", "R", "SL"):
        libraries += [
            LIBRARY_FOLDER / f"asap7sc7p5t_AO_{flavour}VT_SS_nldm_211120.lib.gz",
            LIBRARY_FOLDER / f"asap7sc7p5t_INVBUF_{flavour}VT_SS_nldm_220122.lib.gz",
            LIBRARY_FOLDER / f"asap7sc7p5t_OA_{flavour}VT_SS_nldm_211120.lib.gz",
            LIBRARY_FOLDER / f"asap7sc7p5t_SEQ_{flavour}VT_SS_nldm_220123.lib",
            LIBRARY_FOLDER / f"asap7sc7p5t_SIMPLE_{flavour}VT_SS_nldm_211120.lib.gz",
        ]
    if level == "lane":
        libraries += [LIBRARY_FOLDER / f"{name}.lib" for name in LANE_SRAMS]
    return libraries


def require_file(path, what):
    if not pathlib.Path(path).is_file():
        raise CheckError(f"{what} {path} not found")
    print(f"read: {what} {path}", flush=True)


class Session:
    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)

    def tcl(self, command):
        # Run through catch, because evalTclString returns an error as text
        status = self.design.evalTclString(f"catch {{{command}}} ::target_result")
        result = self.design.evalTclString("set ::target_result")
        if status != "0":
            raise CheckError(f"{command.split()[0]} failed: {result.strip()}")
        return result


def check_utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in standard_cells(block))
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in block.getInsts() if inst.getMaster().isBlock())
    core_area = core.dx() * core.dy()
    utilization = (cell_area + macro_area) / core_area
    judge("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_BAND + 1e-9,
          f"{100 * utilization:.1f}% (cells {cell_area / dbu ** 2:.0f} um2, macros {macro_area / dbu ** 2:.0f} um2, "
          f"core {core_area / dbu ** 2:.0f} um2), fill, decap and tap cells left out, "
          f"target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_BAND:.0f} points")


def check_outline(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    judge("outline", abs(ratio / OUTLINE_RATIO - 1) <= OUTLINE_TOLERANCE,
          f"{um(die.dx(), dbu):.2f} x {um(die.dy(), dbu):.2f} um, ratio {ratio:.3f}, "
          f"target {OUTLINE_RATIO} +- {100 * OUTLINE_TOLERANCE:.0f}%")


def check_lane_srams(block):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {name: 0 for name in LANE_SRAMS}
    misplaced = []
    for inst in macros:
        master = inst.getMaster().getName()
        counts[master] = counts.get(master, 0) + 1
        if inst.getPlacementStatus() not in PLACED or not inside(inst.getBBox(), core):
            misplaced.append(f"{inst.getName()} {inst.getPlacementStatus()}")
    listing = ", ".join(f"{count} x {name}" for name, count in sorted(counts.items()))
    judge("srams", counts == LANE_SRAMS and not misplaced,
          f"{listing}, {len(macros) - len(misplaced)} placed inside the core"
          + (f" (not: {', '.join(misplaced)})" if misplaced else ""))
    return counts == LANE_SRAMS and not misplaced


def check_slvt(block):
    cells = standard_cells(block)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    judge("slvt", bool(cells) and share <= SLVT_SHARE_MAX,
          f"{slvt} of {len(cells)} standard cells ({100 * share:.1f}%), fill, decap and tap cells left out, "
          f"at most {100 * SLVT_SHARE_MAX:.0f}%")


def check_spares(block):
    # Count only spares whose data inputs are still on tie cells
    # A spare that an ECO has connected is no longer free, so it counts as a
    # functional instance instead.
    instances = [inst for inst in block.getInsts() if not is_physical_only(inst.getMaster())]
    named = [inst for inst in instances if re.fullmatch(r"spare_\w+_\d+", inst.getName())]
    free = 0
    for inst in named:
        data_inputs = [iterm for iterm in inst.getITerms()
                       if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "SE", "SI")]
        tied = True
        for iterm in data_inputs:
            net = iterm.getNet()
            drivers = [] if net is None else [driver.getInst() for driver in net.getITerms() if driver.isOutputSignal()]
            if len(drivers) != 1 or drivers[0].getMaster().getType() not in TIE_TYPES:
                tied = False
        if data_inputs and tied:
            free += 1
    share = free / len(instances) if instances else 0.0
    judge("spares", share >= SPARE_SHARE_MIN,
          f"{free} free of {len(named)} spares over {len(instances)} instances ({100 * share:.2f}%), "
          f"fill, decap and tap cells left out, at least {100 * SPARE_SHARE_MIN:.0f}%")


def check_lane_ports(block):
    die = block.getDieArea()
    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise CheckError(f"port {bterm.getName()} has no pin shape")
        ports.append(((boxes[0].xMin() + boxes[0].xMax()) // 2, boxes[0].yMin(), bterm.getName()))
    south = sorted(port for port in ports if port[1] == die.yMin())
    judge("port sides", len(south) == len(ports) and bool(ports),
          f"{len(south)} of {len(ports)} lane signal ports on the south edge")

    # Group order west to east, with the clock in the middle
    def rank(name):
        return next((index for index, prefix in enumerate(LANE_PORT_GROUPS) if name.startswith(prefix)),
                    len(LANE_PORT_GROUPS))

    names = [name for _, _, name in south]
    ranks = [rank(name) for name in names if name != LANE_CLOCK_PORT]
    clock_x = [x for x, _, name in south if name == LANE_CLOCK_PORT]
    middle = (die.xMin() + die.xMax()) / 2
    centred = len(clock_x) == 1 and abs(clock_x[0] - middle) <= 0.02 * die.dx()
    judge("port order", ranks == sorted(ranks) and centred,
          "groups west to east " + ", ".join(LANE_PORT_GROUPS) + ", others"
          + f", {LANE_CLOCK_PORT} {'in' if centred else 'not in'} the middle")

    # Bits of each bus together, lowest bit westmost, around the clock
    positions = {}
    for index, name in enumerate(name for name in names if name != LANE_CLOCK_PORT):
        base, bit = split_bus(name)
        positions.setdefault(base, []).append((index, bit))
    broken = [base for base, places in positions.items()
              if [bit for _, bit in places] != sorted(bit for _, bit in places)
              or places[-1][0] - places[0][0] != len(places) - 1]
    judge("bus order", not broken,
          f"{len(positions) - len(broken)} of {len(positions)} buses in one run, lowest bit west"
          + (f" (split or out of order: {', '.join(sorted(broken)[:6])}{', ...' if len(broken) > 6 else ''})"
             if broken else ""))


def check_cluster_ports(block):
    die = block.getDieArea()
    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise CheckError(f"port {bterm.getName()} has no pin shape")
        ports.append((-(boxes[0].yMin() + boxes[0].yMax()) // 2, boxes[0].xMin(), bterm.getName()))
    west = sorted(port for port in ports if port[1] == die.xMin())
    judge("port sides", len(west) == len(ports) and bool(ports),
          f"{len(west)} of {len(ports)} cluster signal ports on the west edge")

    # Build the router order from the design's bits
    bits = {}
    for _, _, name in ports:
        base, bit = split_bus(name)
        bits.setdefault(base, []).append((bit, name))
    expected = []
    for group in ROUTER_ORDER:
        for base in group:
            expected += [name for _, name in sorted(bits.pop(base, []))]
    actual = [name for _, _, name in west]
    first_difference = next((index for index, (want, have) in enumerate(zip(expected, actual)) if want != have), None)
    judge("port order", not bits and actual == expected,
          "north to south in the router order"
          + (f" (not in the order: {', '.join(sorted(bits))})" if bits else "")
          + (f" (slot {first_difference} holds {actual[first_difference]}, expected {expected[first_difference]})"
             if first_difference is not None else ""))


def check_lane_rows(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    lanes = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"u_lane(\d+)", inst.getName())
        if match and inst.getMaster().getName() == "vpu_lane":
            lanes[int(match.group(1))] = inst
    placed = [index for index, inst in lanes.items()
              if inst.getPlacementStatus() in PLACED and inside(inst.getBBox(), core)]
    judge("lanes", sorted(lanes) == list(range(LANES)) and len(placed) == LANES,
          f"{len(lanes)} vpu_lane instances, {len(placed)} placed inside the core, {LANES} planned")
    if len(placed) != LANES:
        return False

    # Rows west to east, the north row in R0 and the south row in MX
    north = [lanes[index] for index in range(LANES // 2)]
    south = [lanes[index] for index in range(LANES // 2, LANES)]
    rows_ok = all(inst.getOrient() == "R0" and inst.getBBox().yMin() == north[0].getBBox().yMin() for inst in north)
    rows_ok &= all(inst.getOrient() == "MX" and inst.getBBox().yMin() == south[0].getBBox().yMin() for inst in south)
    rows_ok &= south[0].getBBox().yMax() <= north[0].getBBox().yMin()
    for row in (north, south):
        rows_ok &= all(west.getBBox().xMax() <= east.getBBox().xMin() for west, east in zip(row, row[1:]))
    judge("lane rows", rows_ok,
          "u_lane0..3 west to east in R0 above u_lane4..7 west to east in MX")

    # Channels between neighbours in each row
    channels = []
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            channels.append((east.getBBox().xMin() - west.getBBox().xMax(), west.getName(), east.getName()))
    widest = max(channels)
    narrowest = min(channels)
    judge("channels", narrowest[0] >= 0 and widest[0] <= CHANNEL_MAX_UM * dbu,
          f"{um(narrowest[0], dbu):.3f} to {um(widest[0], dbu):.3f} um "
          f"(widest {widest[1]} to {widest[2]}), at most {CHANNEL_MAX_UM:.0f} um")

    # Pin order of every lane copy, and its pin edge on the spine
    orders = []
    facing = True
    for index in range(LANES):
        inst = lanes[index]
        box = inst.getBBox()
        pins = []
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            pins.append(((pin.xMin() + pin.xMax()) // 2, iterm.getMTerm().getName()))
            edge = box.yMin() if index < LANES // 2 else box.yMax()
            facing &= pin.yMin() <= edge <= pin.yMax()
        orders.append([name for _, name in sorted(pins)])
    same = all(order == orders[0] for order in orders)
    judge("lane pin order", same and facing and bool(orders[0]),
          f"{len(orders[0])} pins a lane, west-to-east order "
          f"{'the same' if same else 'different'} in both rows, pin edges {'on' if facing else 'off'} the spine")
    return True


def load_timing(session, level, database, spef, estimate, lane_library):
    # Read the slow corner and the database
    for library in slow_libraries(level):
        require_file(library, "Liberty")
        session.tcl(f"read_liberty {library}")
    if level == "cluster":
        require_file(lane_library, "lane Liberty")
        session.tcl(f"read_liberty {lane_library}")
    session.tcl("set_cmd_units -time ps")
    session.tcl(f"read_db {database}")
    block = session.design.getBlock()
    clock_port = block.findBTerm("clk")
    if clock_port is None or clock_port.getNet() is None:
        raise CheckError(f"no clk port in {database}")

    # Propagate the clocks once the tree is built
    clock_net = clock_port.getNet()
    tree_built = not any(iterm.getInst().getMaster().isSequential() for iterm in clock_net.getITerms())
    session.tcl(f"set ::clock_tree_built {int(tree_built)}")
    sdc = REPOSITORY / "flow" / "constraints" / f"{level}_func.sdc"
    require_file(sdc, "constraints")
    session.tcl(f"read_sdc {sdc}")
    if tree_built:
        session.tcl("set_propagated_clock [all_clocks]")
    print(f"clocks: {'propagated' if tree_built else 'ideal, no tree built'}", flush=True)

    # Read the parasitics, every loaded net annotated
    if spef:
        require_file(spef, "parasitics")
        session.tcl("suppress_msg 1652")
        session.tcl(f"read_spef {spef}")
        report = session.tcl("sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }; "
                             "set text")
        if len(re.findall(r"Found \d+ (?:partially )?unannotated drivers", report)) != 2:
            raise CheckError(f"unreadable parasitic annotation report: {report.strip()[:200]}")
        drivers = [line[1:] for line in report.splitlines() if re.fullmatch(r" \S+", line)]
        timed = timed_drivers(block, drivers)
        print(f"parasitics: {len(drivers)} drivers not fully annotated, {len(timed)} of them on a timed net",
              flush=True)
        if timed:
            raise CheckError(f"{len(timed)} timed nets not fully annotated by {spef}, first {', '.join(timed[:5])}")
    elif estimate:
        session.tcl(f"source {PLATFORM / 'setRC.tcl'}")
        session.tcl("estimate_parasitics -placement")
        print("note: parasitics estimated from placement, so the reserve figures are estimates", flush=True)
    else:
        raise CheckError("no parasitics: give --spef, or --estimate for a database before routing")
    return block


def timed_drivers(block, drivers):
    # Leave out tie cells and drivers without loads, which have no delay
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    timed = []
    for name in (driver.replace("\\", "") for driver in drivers):
        if "/" in name:
            inst_name, pin = name.rsplit("/", 1)
            inst = instances.get(inst_name)
            iterm = inst.findITerm(pin) if inst else None
            if iterm is None:
                raise CheckError(f"driver {name} of the annotation report not in the database")
            if inst.getMaster().getType() in TIE_TYPES:
                continue
            net = iterm.getNet()
        else:
            bterm = block.findBTerm(name)
            if bterm is None:
                raise CheckError(f"driver {name} of the annotation report not in the database")
            net = bterm.getNet()
        loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        loads += [] if net is None else [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        if loads:
            timed.append(name)
    return timed


def worst_path(session, arguments):
    # Take the worst of the path groups' worst paths
    session.tcl(f"set ::target_paths [find_timing_paths {arguments} -path_delay max -group_path_count 1]")
    count = int(session.tcl("llength $::target_paths"))
    if count == 0:
        raise CheckError(f"no constrained path {arguments}")
    session.tcl("set ::target_path [lindex [lsort -real -index 0 [lmap path $::target_paths "
                "{list [get_property $path slack] $path}]] 0 1]")
    slack = float(session.tcl("get_property $::target_path slack"))
    start = session.tcl("get_full_name [get_property $::target_path startpoint]")
    end = session.tcl("get_full_name [get_property $::target_path endpoint]")
    return slack, start, end


def check_reserve(session, item, arguments, what):
    slack, start, end = worst_path(session, arguments)
    judge(item, slack >= RESERVE_PS,
          f"{what}, worst setup slack {slack:.1f} ps from {start} to {end}, at least {RESERVE_PS:.0f} ps at SS")


def find_objects(session, command, what):
    count = int(session.tcl(f"llength [{command} -quiet]"))
    if count == 0:
        raise CheckError(f"no {what} found by {command}")
    print(f"found: {count} {what}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check a level against its implementation targets.")
    parser.add_argument("level", choices=("lane", "cluster"))
    parser.add_argument("--odb", help="final database of the level")
    parser.add_argument("--lane-odb", help="final database of the lane, for the cluster's SRAM count")
    parser.add_argument("--lane-lib", default=str(REPOSITORY / "handoff/a0/lane/vpu_lane_slow.lib"))
    parser.add_argument("--spef", help="slow-corner parasitics of the level")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics from placement")
    arguments = parser.parse_args()

    level = arguments.level
    results = REPOSITORY / "build" / level / "results" / "asap7" / level / FINAL_VARIANT[level]
    database = pathlib.Path(arguments.odb or results / "6_final.odb")
    spef = arguments.spef
    if spef is None and not arguments.estimate:
        beside = database.with_suffix(".spef")
        signoff = REPOSITORY / "build" / "signoff" / level / "parasitics" / "slow.spef"
        spef = str(beside if beside.is_file() else signoff)
    print(f"check_targets: {level}, {database}", flush=True)

    # Check the level, and fail on anything that stops a check
    try:
        require_file(database, "database")
        session = Session()
        block = load_timing(session, level, database, spef, arguments.estimate, arguments.lane_lib)
        check_slvt(block)
        check_spares(block)

        if level == "lane":
            check_utilization(block)
            check_outline(block)
            check_lane_srams(block)
            check_lane_ports(block)
            for pattern in LANE_STALL_OPERANDS.split():
                find_objects(session, f"get_cells {{{pattern}}}", f"stall operand registers {pattern}")
            check_reserve(session, "b0 stall reserve", f"-from [get_cells {{{LANE_STALL_OPERANDS}}}]",
                          "from the stall compare's operands")
        else:
            check_cluster_ports(block)
            lanes_placed = check_lane_rows(block)

            # Count the SRAMs of every lane copy in the lane's own database
            lane_results = REPOSITORY / "build" / "lane" / "results" / "asap7" / "lane" / FINAL_VARIANT["lane"]
            lane_database = pathlib.Path(arguments.lane_odb or lane_results / "6_final.odb")
            require_file(lane_database, "lane database")
            lane_db = odb.dbDatabase.create()
            odb.read_db(lane_db, str(lane_database))
            lane_ok = check_lane_srams(lane_db.getChip().getBlock())
            total = (LANES if lanes_placed else 0) * (sum(LANE_SRAMS.values()) if lane_ok else 0)
            judge("cluster srams", total == LANES * sum(LANE_SRAMS.values()),
                  f"{total} SRAMs placed, {LANES} lanes of {sum(LANE_SRAMS.values())}")

            bank_pins = ("get_pins -of_objects [get_cells -filter \"ref_name == vpu_lane\" u_lane*] "
                         "-filter \"direction == input && (name =~ bank0_* || name =~ bank1_*)\"")
            for pattern in CLUSTER_ARBITRATION_STATE.split():
                find_objects(session, f"get_cells {{{pattern}}}", f"arbitration registers {pattern}")
            find_objects(session, bank_pins, "lane bank input pins")
            check_reserve(session, "b0 arbitration reserve",
                          f"-from [get_cells {{{CLUSTER_ARBITRATION_STATE}}}] -to [{bank_pins}]",
                          "queue heads and arbiters to the lanes' bank pins")
            check_reserve(session, "b0 grant reserve", f"-from [get_cells {{{CLUSTER_ARBITRATION_STATE}}}]",
                          "queue heads and arbiters to every endpoint")
    except Exception as error:
        print(f"error: {error}", flush=True)
        print(f"check_targets {level}: FAIL (could not run)", flush=True)
        sys.exit(2)

    if misses:
        print(f"check_targets {level}: FAIL ({len(misses)} missed: {', '.join(misses)})", flush=True)
        sys.exit(1)
    print(f"check_targets {level}: PASS", flush=True)


main()
