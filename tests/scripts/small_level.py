"""Small lane and cluster databases."""

import argparse
import os
import pathlib
import sys

import odb
from openroad import Design, Tech

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY_FOLDER = PLATFORM / "lib" / "NLDM"

LANE_WIDTH = 56.7
LANE_HEIGHT = 37.8
MARGIN = 0.54
CLUSTER_MARGIN = 1.08
SPINE_HEIGHT = 20.25

LANE_PORTS = [
    ("req_valid", "output", 1), ("req_bank", "output", 2), ("req_credit", "input", 1),
    ("rsp_valid", "input", 1), ("rsp_data", "input", 2),
    ("bank0_valid", "input", 1), ("bank0_row", "input", 2), ("bank0_rdata", "output", 2),
    ("bank1_valid", "input", 1), ("bank1_row", "input", 2),
    ("bc_issue", "input", 1), ("bc_hold", "output", 1),
    ("cfg_valid", "input", 1), ("cfg_rdata", "output", 2),
    ("clk", "input", 1), ("rst_n", "input", 1), ("scan_en", "input", 1), ("test_mode", "input", 1),
    ("scan_in", "input", -1), ("scan_out", "output", -1), ("lane_busy", "output", 1),
]
CLUSTER_PORTS = [
    ("clk", "input", 1), ("link_clk", "input", 1), ("rst_n", "input", 1), ("link_rst_n", "input", 1),
    ("link_rx_valid", "input", 1), ("link_rx_ready", "output", 1), ("link_rx_data", "input", 2),
    ("link_tx_valid", "output", 1), ("link_tx_ready", "input", 1), ("link_tx_data", "output", 2),
    ("status_busy", "output", 2), ("status_error", "output", 2),
    ("status_link_up", "output", 1), ("status_lockstep", "output", 1),
    ("scan_en", "input", 1), ("test_mode", "input", 1), ("scan_in", "input", 2), ("scan_out", "output", 2),
]
LANE_GROUPS = ("req_", "rsp_", "bank0_", "bank1_", "bc_", "cfg_")


def escape(name):
    return f"\\{name} " if any(mark in name for mark in "/[].") else name


def port_bits(ports):
    bits = []
    for base, direction, width in ports:
        if width == 1:
            bits.append((base, direction))
        else:
            bits += [(f"{base}[{bit}]", direction) for bit in range(abs(width))]
    return bits


class Netlist:
    def __init__(self, module, ports):
        self.module = module
        self.ports = ports
        self.cells = []
        self.wires = set()
        self.children = []

    def cell(self, master, name, pins):
        self.cells.append((master, name, pins))
        for net in pins.values():
            if net and not any(net == bit for bit, _ in port_bits(self.ports)):
                self.wires.add(net)

    def flop(self, name, data, clock="clk", flavour="R"):
        output = f"q_{len(self.cells)}"
        self.cell(f"DFFHQNx1_ASAP7_75t_{flavour}", name, {"CLK": clock, "D": data, "QN": output})
        return output

    def chain(self, start, length, prefix):
        net = start
        for index in range(length):
            following = f"{prefix}_{index}"
            self.cell("BUFx2_ASAP7_75t_R", f"{prefix}_buffer_{index}", {"A": net, "Y": following})
            net = following
        return net

    def text(self):
        lines = [child.text() for child in self.children]
        lines += [f"module {self.module} ({', '.join(base for base, _, _ in self.ports)});"]
        for base, direction, width in self.ports:
            lines.append(f"  {direction} {'' if width == 1 else f'[{abs(width) - 1}:0] '}{base};")
        for wire in sorted(self.wires):
            lines.append(f"  wire {escape(wire)};")
        ports = {bit for bit, _ in port_bits(self.ports)}
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net if net in ports else escape(net)})"
                                    for pin, net in pins.items() if net)
            lines.append(f"  {master} {escape(name)} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def lane_netlist(fault):
    netlist = Netlist("vpu_lane", LANE_PORTS)
    flavour = "SL" if fault == "slvt" else "R"
    bits = port_bits(LANE_PORTS)
    captured = {}
    for name, direction in bits:
        if direction == "input" and name != "clk":
            captured[name] = netlist.flop(f"port_in_{len(captured)}", name, flavour=flavour)
    for index, (name, direction) in enumerate(bits):
        if direction == "output":
            netlist.cell(f"DFFHQNx1_ASAP7_75t_{flavour}", f"port_out_{index}",
                         {"CLK": "clk", "D": captured["rsp_valid"], "QN": name})

    # Store-queue stall operands and the compare behind them
    store_queue = Netlist("small_store_queue", [("clk", "input", 1), ("data", "input", 1), ("count", "output", 1)])
    store_queue.cell("DFFHQNx1_ASAP7_75t_R", "count[0]", {"CLK": "clk", "D": "data", "QN": "count"})
    execute = Netlist("small_execute", [("clk", "input", 1), ("data", "input", 1), ("count", "input", 1),
                                        ("stall", "output", 1)])
    in_flight = execute.flop("spent[0]" if fault == "no_stall_registers" else "results_in_flight[0]", "data")
    level = execute.chain(in_flight, 60 if fault == "long_stall" else 4, "stall")
    execute.cell("NAND2x1_ASAP7_75t_R", "stall_compare", {"A": level, "B": "count", "Y": "stall_level"})
    execute.cell("DFFHQNx1_ASAP7_75t_R", "store_stall", {"CLK": "clk", "D": "stall_level", "QN": "stall"})
    netlist.children += [store_queue, execute]
    netlist.cell("small_store_queue", "u_store_queue", {"clk": "clk", "data": captured["cfg_valid"], "count": "count"})
    netlist.cell("small_execute", "u_execute",
                 {"clk": "clk", "data": captured["bc_issue"], "count": "count", "stall": "store_stall"})

    # Spares on one tie cell
    if fault != "no_spares":
        netlist.cell("TIELOx1_ASAP7_75t_R", "spare_0_tie", {"L": "spare_0_tie"})
        netlist.cell("NAND2x1_ASAP7_75t_R", "spare_0_0", {"A": "spare_0_tie", "B": "spare_0_tie", "Y": None})
        netlist.cell("BUFx2_ASAP7_75t_R", "spare_0_1", {"A": "spare_0_tie", "Y": None})
        netlist.cell("DFFHQNx1_ASAP7_75t_R", "spare_0_2", {"CLK": "clk", "D": "spare_0_tie", "QN": None})

    # SRAMs
    netlist.cell("fakeram7_256x32", "u_bank0_ram", {})
    netlist.cell("fakeram7_256x32", "u_bank1_ram", {})
    netlist.cell("fakeram7_128x64", "u_program_store_ram", {})
    return netlist


def cluster_netlist(fault):
    netlist = Netlist("vpu_cluster", CLUSTER_PORTS)
    bits = port_bits(CLUSTER_PORTS)
    captured = {}
    for name, direction in bits:
        if direction == "input" and name not in ("clk", "link_clk"):
            clock = "link_clk" if name.startswith("link_") else "clk"
            captured[name] = netlist.flop(f"port_in_{len(captured)}", name, clock=clock)
    for index, (name, direction) in enumerate(bits):
        if direction == "output":
            netlist.cell("DFFHQNx1_ASAP7_75t_R", f"port_out_{index}",
                         {"CLK": "clk", "D": captured["scan_en"], "QN": name})

    # Queue head and arbiter registers to the lanes' bank pins
    arbiter = Netlist("small_arbiter", [("clk", "input", 1), ("data", "input", 1), ("mask", "output", 1)])
    arbiter.cell("DFFHQNx1_ASAP7_75t_R", "priority_mask[0]", {"CLK": "clk", "D": "data", "QN": "mask"})
    crossbar = Netlist("small_xbar", [("clk", "input", 1), ("data", "input", 1), ("select", "output", 1),
                                      ("payload", "output", 1), ("mask", "output", 1)])
    head = crossbar.flop("head_valid[0]", "data")
    crossbar.cell("BUFx2_ASAP7_75t_R", "select_buffer",
                  {"A": crossbar.chain(head, 60 if fault == "long_arbitration" else 3, "select"), "Y": "select"})
    crossbar.cell("DFFHQNx1_ASAP7_75t_R", "g_queue[0].payload[0]", {"CLK": "clk", "D": "data", "QN": "payload"})
    onehot = crossbar.flop("g_queue[0].bank_onehot[0]", "data")
    crossbar.cell("small_arbiter", "g_bank[0].u_arbiter", {"clk": "clk", "data": onehot, "mask": "mask"})
    crossbar.children.append(arbiter)
    netlist.children.append(crossbar)
    netlist.cell("small_xbar", "u_xbar_request", {"clk": "clk", "data": captured["rst_n"], "select": "select",
                                                  "payload": "payload", "mask": "mask"})
    for lane in range(8):
        netlist.cell("vpu_lane", f"u_lane{lane}", {
            "clk": "clk", "rst_n": "rst_n", "scan_en": "scan_en", "test_mode": "test_mode",
            "bank0_valid": "select", "bank1_valid": "payload", "rsp_valid": "mask",
        })

    # Spares beside the arbiter
    netlist.cell("TIELOx1_ASAP7_75t_R", "spare_arbiter_0_tie", {"L": "spare_arbiter_0_tie"})
    netlist.cell("NAND2x1_ASAP7_75t_R", "spare_arbiter_0_0",
                 {"A": "spare_arbiter_0_tie", "B": "spare_arbiter_0_tie", "Y": None})
    netlist.cell("DFFHQNx1_ASAP7_75t_R", "spare_arbiter_0_1", {"CLK": "clk", "D": "spare_arbiter_0_tie", "QN": None})
    return netlist


class Session:
    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)

    def tcl(self, command):
        status = self.design.evalTclString(f"catch {{{command}}} ::small_result")
        result = self.design.evalTclString("set ::small_result")
        if status != "0":
            sys.exit(f"small_level: {command.split()[0]} failed: {result.strip()}")
        return result


def read_lefs(session, extra=()):
    session.tcl(f"read_lef {PLATFORM / 'lef' / 'asap7_tech_1x_201209.lef'}")
    for flavour in ("R", "L", "SL"):
        session.tcl(f"read_lef {PLATFORM / 'lef' / f'asap7sc7p5t_28_{flavour}_1x_220121a.lef'}")
    for lef in extra:
        session.tcl(f"read_lef {lef}")


def place_pin(block, name, layer, x, y, vertical):
    dbu = block.getDbUnitsPerMicron()
    bterm = block.findBTerm(name)
    pin = odb.dbBPin_create(bterm)
    half = int(0.012 * dbu)
    reach = int(0.1 * dbu)
    x, y = int(round(x * dbu)), int(round(y * dbu))
    if vertical:
        odb.dbBox_create(pin, layer, x - half, y, x + half, y + reach)
    else:
        odb.dbBox_create(pin, layer, x, y - half, x + reach, y + half)
    pin.setPlacementStatus("FIRM")


def place_cells(block, x, y, width):
    dbu = block.getDbUnitsPerMicron()
    offset = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        inst.setLocation(int((x + offset % width) * dbu), int((y + 0.27 * (offset // width)) * dbu))
        inst.setPlacementStatus("PLACED")
        offset += 1


def build_lane(folder, fault):
    session = Session()
    read_lefs(session, [PLATFORM / "lef" / "fakeram7_256x32.lef", PLATFORM / "lef" / "fakeram7_128x64.lef"])
    verilog = folder / "vpu_lane.v"
    verilog.write_text(lane_netlist(fault).text())
    session.tcl(f"read_verilog {verilog}")
    session.tcl("link_design -hier vpu_lane")
    width = 70.2 if fault == "outline" else LANE_WIDTH
    session.tcl(f"initialize_floorplan -die_area {{0 0 {width} {LANE_HEIGHT}}} "
                f"-core_area {{{MARGIN} {MARGIN} {width - MARGIN} {LANE_HEIGHT - MARGIN}}} -site asap7sc7p5t")
    block = session.design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Place the SRAMs inside the core
    places = {"u_bank0_ram": (MARGIN, MARGIN, "R90"),
              "u_bank1_ram": (MARGIN, 8.96, "R90"),
              "u_program_store_ram": (MARGIN, 17.5, "R90")}
    if fault == "sram_outside":
        places["u_program_store_ram"] = (40.0, 17.5, "R90")
    for name, (x, y, orientation) in places.items():
        inst = block.findInst(name)
        inst.setOrient(orientation)
        inst.setLocation(int(x * dbu), int(y * dbu))
        inst.setPlacementStatus("LOCKED")
    place_cells(block, 45.0, 2.0, 20)

    # Put the ports on the south edge in spine order, clk in the middle
    def rank(name):
        return next((index for index, prefix in enumerate(LANE_GROUPS) if name.startswith(prefix)), len(LANE_GROUPS))

    names = [name for name, _ in port_bits(LANE_PORTS) if name != "clk"]
    names.sort(key=lambda name: (rank(name), name.split("[")[0], int(name.split("[")[1][:-1]) if "[" in name else 0))
    names.insert(len(names) // 2, "clk")
    if fault == "port_order":
        names[0], names[-1] = names[-1], names[0]
    layer = block.getDataBase().getTech().findLayer("M5")
    pitch = (width - 4.0) / len(names)
    for index, name in enumerate(names):
        x = 2.0 + (index + 0.5) * pitch
        on_north = fault == "port_north" and name == "cfg_valid"
        place_pin(block, name, layer, x, LANE_HEIGHT - 0.1 if on_north else 0.0, True)

    session.design.writeDb(str(folder / "lane.odb"))


def write_lane_views(folder):
    session = Session()
    read_lefs(session, [PLATFORM / "lef" / "fakeram7_256x32.lef", PLATFORM / "lef" / "fakeram7_128x64.lef"])
    for flavour in ("L", "R", "SL"):
        for family, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                             ("SIMPLE", "211120")):
            session.tcl(f"read_liberty {LIBRARY_FOLDER / f'asap7sc7p5t_{family}_{flavour}VT_SS_nldm_{date}.lib.gz'}")
        session.tcl(f"read_liberty {LIBRARY_FOLDER / f'asap7sc7p5t_SEQ_{flavour}VT_SS_nldm_220123.lib'}")
    session.tcl(f"read_liberty {LIBRARY_FOLDER / 'fakeram7_256x32.lib'}")
    session.tcl(f"read_liberty {LIBRARY_FOLDER / 'fakeram7_128x64.lib'}")
    session.tcl(f"read_db {folder / 'lane.odb'}")
    session.tcl(f"read_sdc {REPOSITORY / 'flow' / 'constraints' / 'lane_func.sdc'}")
    session.tcl(f"write_timing_model -library_name vpu_lane_slow -cell_name vpu_lane {folder / 'vpu_lane_slow.lib'}")
    session.tcl(f"write_abstract_lef {folder / 'vpu_lane.lef'}")


def build_cluster(folder, lane_folder, fault):
    session = Session()
    read_lefs(session, [lane_folder / "vpu_lane.lef"])
    verilog = folder / "vpu_cluster.v"
    verilog.write_text(cluster_netlist(fault).text())
    session.tcl(f"read_verilog {verilog}")
    session.tcl("link_design -hier vpu_cluster")
    channel = 12.42 if fault == "wide_channel" else 5.4
    core_width = 4 * LANE_WIDTH + 3 * channel
    core_height = 2 * LANE_HEIGHT + SPINE_HEIGHT
    die_width = core_width + 2 * CLUSTER_MARGIN
    die_height = core_height + 2 * CLUSTER_MARGIN
    session.tcl(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
                f"-core_area {{{CLUSTER_MARGIN} {CLUSTER_MARGIN} {die_width - CLUSTER_MARGIN:.3f} "
                f"{die_height - CLUSTER_MARGIN:.3f}}} -site asap7sc7p5t")
    block = session.design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Two rows of lanes either side of the spine
    south_y = CLUSTER_MARGIN
    north_y = CLUSTER_MARGIN + LANE_HEIGHT + SPINE_HEIGHT
    for lane in range(8):
        inst = block.findInst(f"u_lane{lane}")
        column = lane % 4
        north = lane < 4
        inst.setOrient("R0" if north or fault == "flipped_row" else "MX")
        inst.setLocation(int(round((CLUSTER_MARGIN + column * (LANE_WIDTH + channel)) * dbu)),
                         int(round((north_y if north else south_y) * dbu)))
        inst.setPlacementStatus("FIRM")
    place_cells(block, 20.0, south_y + LANE_HEIGHT + 2.0, 150)

    # Put the ports on the west edge in the router order, north to south
    names = [name for name, _ in port_bits(CLUSTER_PORTS)]
    if fault == "port_order":
        names[4], names[-1] = names[-1], names[4]
    layer = block.getDataBase().getTech().findLayer("M4")
    top = north_y - 1.0
    for index, name in enumerate(names):
        place_pin(block, name, layer, 0.0, top - 0.5 * index, False)

    session.design.writeDb(str(folder / "cluster.odb"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("lane", "cluster"))
    parser.add_argument("folder")
    parser.add_argument("--fault", default="")
    parser.add_argument("--lane-folder")
    parser.add_argument("--views", action="store_true")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    if arguments.level == "lane":
        build_lane(folder, arguments.fault)
        if arguments.views:
            write_lane_views(folder)
    else:
        build_cluster(folder, pathlib.Path(arguments.lane_folder), arguments.fault)
    print(f"small_level: wrote the {arguments.level} in {folder}", flush=True)


main()
