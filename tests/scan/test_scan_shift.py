# Scan shift simulation tests

import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent.parent
SCRIPT = REPOSITORY / "scripts" / "scan_shift_sim.py"
WORK = REPOSITORY / "build" / "scan" / "tests"
DEMO = pathlib.Path(__file__).resolve().parent / "scan_demo.v"
DEMO_TOP = pathlib.Path(__file__).resolve().parent / "scan_demo_top.v"
LANE_RESULTS = REPOSITORY / "build" / "lane" / "results" / "asap7" / "lane" / "base"

sys.path.insert(0, str(REPOSITORY / "scripts"))

import scan_shift_sim  # noqa: E402


def lane_source():
    """The newest lane netlist or database, or SCAN_LANE_NETLIST."""
    if os.environ.get("SCAN_LANE_NETLIST"):
        return pathlib.Path(os.environ["SCAN_LANE_NETLIST"])
    for name in ("6_final.odb", "4_cts.odb", "3_place.odb"):
        if (LANE_RESULTS / name).is_file():
            return LANE_RESULTS / name
    return None


# Skip only when nothing names a lane netlist; a named one that is missing fails
LANE = lane_source()
needs_lane = pytest.mark.skipif(LANE is None, reason=f"no lane database in {LANE_RESULTS} and SCAN_LANE_NETLIST unset")


def fresh(name):
    folder = WORK / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def run_scan(name, netlists, *options):
    work = fresh(name)
    command = [sys.executable, str(SCRIPT)] + [str(path) for path in netlists]
    command += ["--work", str(work), "--timeout", "900"] + list(options)
    print(f"running {' '.join(command)}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    lines = result.stdout.strip().splitlines()
    return result.returncode, result.stdout, lines[-1] if lines else ""


def instance_span(text, instance):
    written = "\\" + instance + " " if re.search(r"[^A-Za-z0-9_]", instance) else instance
    found = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    assert found, f"instance {instance} not in the netlist"
    return found.start(), text.index(");", found.start())


def pin_net(text, instance, pin):
    start, end = instance_span(text, instance)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    assert found, f"{instance} has no pin {pin}"
    return found.group(1)


def set_pin(text, instance, pin, net):
    start, end = instance_span(text, instance)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    assert count == 1
    return text[:start] + statement + text[end:]


def write_copy(name, text):
    path = fresh(name + "-netlist") / "netlist.v"
    path.write_text(text)
    return path


# Small netlists

@pytest.mark.parametrize("simulator", ["icarus", "verilator"])
def test_demo_passes(simulator):
    status, output, verdict = run_scan(f"demo-{simulator}", [DEMO], "--simulator", simulator)
    assert status == 0
    assert "chain 0: arrives after 3 cycles true, traced 3 flops: pass" in output
    assert "chain 1: arrives after 3 cycles inverted, traced 3 flops: pass" in output
    assert verdict.startswith("SCAN SHIFT PASS")


def test_demo_hierarchy_passes():
    status, output, verdict = run_scan("demo-top", [DEMO_TOP, DEMO])
    assert status == 0
    assert "scan_demo_top: 16 scan flops, 3 chains" in output
    assert "chain 0: arrives after 7 cycles true, traced 7 flops: pass" in output
    assert "chain 2: arrives after 2 cycles true, traced 2 flops: pass" in output
    assert verdict.startswith("SCAN SHIFT PASS")


def test_demo_name_clash_renamed():
    text = DEMO.read_text().replace("tie_low_cell", "tie_low")
    text = text.replace("a1_link", "\\u_hold/a1_link ").replace("hold_inverter", "\\u_hold/a1_link ")
    status, output, verdict = run_scan("demo-clash", [write_copy("demo-clash", text)])
    assert status == 0
    assert "note: 2 instances share a net's name (first u_hold/a1_link)" in output
    assert verdict.startswith("SCAN SHIFT PASS")


def test_demo_swapped_links_fail():
    text = DEMO.read_text()
    first = pin_net(text, "a1", "SI")
    second = pin_net(text, "a2", "SI")
    text = set_pin(set_pin(text, "a1", "SI", second), "a2", "SI", first)
    status, output, verdict = run_scan("demo-swapped", [write_copy("demo-swapped", text)])
    assert status == 1
    assert "1 scan flop on no chain, first a1" in output
    assert "chain 0: traced 2 flops" in output
    assert verdict.startswith("SCAN SHIFT FAIL")


def test_demo_tied_link_fails():
    text = set_pin(DEMO.read_text(), "a1", "SI", "1'b0")
    status, output, verdict = run_scan("demo-tied", [write_copy("demo-tied", text)])
    assert status == 1
    assert "chain 0: broken, tied to constant 0" in output
    assert re.search(r"chain 0: no shift of up to \d+ cycles matches; no traced length to compare: fail", output)
    assert verdict.startswith("SCAN SHIFT FAIL")


@pytest.mark.parametrize("simulator", ["icarus", "verilator"])
def test_demo_closed_clock_gate_fails(simulator):
    # The trace passes this netlist, so only the simulation can see the gate
    text = set_pin(DEMO.read_text(), "clock_gate", "SE", "1'b0")
    status, output, verdict = run_scan(f"demo-gate-{simulator}", [write_copy(f"demo-gate-{simulator}", text)],
                                       "--simulator", simulator)
    assert status == 1
    assert "structure:" not in output
    assert "chain 0: arrives after 3 cycles true, traced 3 flops: pass" in output
    assert re.search(r"chain 1: .*traced 3 flops inverted; first miss at cycle \d+ .*: fail", output)
    assert verdict.startswith("SCAN SHIFT FAIL")


def test_demo_tied_scan_out_fails():
    text = DEMO.read_text().replace(" assign scan_out[1] = b2_q;",
                                    " TIELOx1_ASAP7_75t_R scan_out_tie (.L(scan_out[1]));\n assign scan_out[1] = b2_q;")
    status, output, verdict = run_scan("demo-scan-out-tie", [write_copy("demo-scan-out-tie", text)])
    assert status == 1
    assert "net scan_out[1] has two drivers, an assign and TIELOx1_ASAP7_75t_R scan_out_tie pin L" in output
    assert re.search(r"chain 1: .*first miss at cycle \d+ \(scan_out x", output)
    assert verdict.startswith("SCAN SHIFT FAIL")


def test_demo_hierarchy_reports_block_faults():
    text = DEMO.read_text().replace(" assign scan_out[1] = b2_q;",
                                    " TIELOx1_ASAP7_75t_R scan_out_tie (.L(scan_out[1]));\n assign scan_out[1] = b2_q;")
    status, output, verdict = run_scan("demo-top-tie", [DEMO_TOP, write_copy("demo-top-tie", text)])
    assert status == 1
    assert "structure: scan_demo: net scan_out[1] has two drivers" in output
    assert re.search(r"chain 1: .*first miss at cycle \d+ \(scan_out x", output)
    assert verdict.startswith("SCAN SHIFT FAIL")


def test_demo_inverted_enable_fails():
    text = DEMO.read_text().replace("BUFx2_ASAP7_75t_R scan_enable_buffer", "INVx1_ASAP7_75t_R scan_enable_buffer")
    status, output, verdict = run_scan("demo-enable", [write_copy("demo-enable", text)])
    assert status == 1
    assert "a0.SE is scan_en inverted" in output
    assert verdict.startswith("SCAN SHIFT FAIL")


def test_missing_netlist_cannot_run():
    status, output, verdict = run_scan("missing", [WORK / "absent.v"])
    assert status == 2
    assert verdict.startswith("SCAN SHIFT FAIL: cannot run: netlist")


def test_unknown_cell_cannot_run():
    text = DEMO.read_text().replace("NAND2xp5_ASAP7_75t_R", "NAND2xp5_UNKNOWN")
    status, output, verdict = run_scan("unknown-cell", [write_copy("unknown-cell", text)])
    assert status == 2
    assert verdict == "SCAN SHIFT FAIL: cannot run: no Liberty cell or model for NAND2xp5_UNKNOWN"


def test_missing_port_cannot_run():
    text = DEMO.read_text().replace("test_mode", "test_enable")
    status, output, verdict = run_scan("missing-port", [write_copy("missing-port", text)])
    assert status == 2
    assert verdict == "SCAN SHIFT FAIL: cannot run: scan_demo has no port test_mode"


def test_time_out_cannot_run():
    status, output, verdict = run_scan("time-out", [DEMO], "--timeout", "0")
    assert status == 2
    assert verdict == "SCAN SHIFT FAIL: cannot run: compile timed out after 0 s"


def test_missing_liberty_cannot_run():
    status, output, verdict = run_scan("no-liberty", [DEMO], "--liberty", str(WORK / "none" / "*.lib"))
    assert status == 2
    assert "cannot run: no Liberty files match" in verdict


# Lane

def lane_netlist(name):
    assert LANE.is_file(), f"lane netlist {LANE} not found"
    if LANE.suffix == ".odb":
        return pathlib.Path(scan_shift_sim.export_netlist(str(LANE), str(fresh(name)), 600))
    return LANE


@needs_lane
def test_lane_passes():
    status, output, verdict = run_scan("lane", [LANE])
    assert verdict.startswith("SCAN SHIFT PASS"), verdict
    assert status == 0
    assert "scan flops on no chain" not in output
    for chain in range(4):
        assert re.search(rf"chain {chain}: arrives after (\d+) cycles \w+, traced \1 flops: pass", output)


@needs_lane
def test_lane_swapped_links_fail():
    netlist = lane_netlist("lane-swapped-source")
    modules = scan_shift_sim.read_netlist(str(netlist))
    library = scan_shift_sim.Library(sorted({path for pattern in scan_shift_sim.LIBERTY_GLOBS
                                             for path in scan_shift_sim.glob.glob(pattern)}),
                                     scan_shift_sim.MODELS)
    masters = {master for module in modules for master, _, _ in module.instances}
    library.load(masters)
    for master in masters - set(library.cells):
        library.cells[master] = scan_shift_sim.Cell(master)
    flops = scan_shift_sim.Design(modules, library).trace(modules[0])["chains"][0]["flops"]
    assert len(flops) > 300

    # Swap the scan inputs of flops 100 and 200 of chain 0, which closes flops 100 to 199 in a loop
    text = netlist.read_text()
    first = pin_net(text, flops[100], "SI")
    second = pin_net(text, flops[200], "SI")
    text = set_pin(set_pin(text, flops[100], "SI", second), flops[200], "SI", first)
    status, output, verdict = run_scan("lane-swapped", [write_copy("lane-swapped", text)])
    assert status == 1
    assert "100 scan flops on no chain, first " in output
    assert f"chain 0: traced {len(flops) - 100} flops" in output
    assert verdict.startswith("SCAN SHIFT FAIL")
