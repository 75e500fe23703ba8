# Flat timing on a small hierarchy

import os
import pathlib
import re
import subprocess

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = REPOSITORY / "scripts" / "flat_timing.tcl"

LANE = """module vpu_lane (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire n1;
  wire n2;
  wire tied;
  wire spare_out;
  BUFx2_ASAP7_75t_R u_in_buf (.A(data_in), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n1), .QN(n2));
  BUFx2_ASAP7_75t_R u_out_buf (.A(n2), .Y(data_out));
  TIELOx1_ASAP7_75t_R u_spare_tie (.L(tied));
  BUFx2_ASAP7_75t_R u_spare (.A(tied), .Y(spare_out));
endmodule
"""

CLUSTER = """module vpu_cluster (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire a0;
  wire a1;
  wire a2;
  DFFHQNx1_ASAP7_75t_R u_in_reg (.CLK(clk), .D(din), .QN(a0));
  vpu_lane u_lane0 (.clk(clk), .data_in(a0), .data_out(a1));
  vpu_lane u_lane1 (.clk(clk), .data_in(a1), .data_out(a2));
  DFFHQNx1_ASAP7_75t_R u_out_reg (.CLK(clk), .D(a2), .QN(dout));
endmodule
"""

LANE_NETS = {
    "clk": ["clk", "u_reg:CLK"],
    "data_in": ["data_in", "u_in_buf:A"],
    "n1": ["u_in_buf:Y", "u_reg:D"],
    "n2": ["u_reg:QN", "u_out_buf:A"],
    "data_out": ["u_out_buf:Y", "data_out"],
}
CLUSTER_NETS = {
    "clk": ["clk", "u_in_reg:CLK", "u_lane0:clk", "u_lane1:clk", "u_out_reg:CLK"],
    "din": ["din", "u_in_reg:D"],
    "a0": ["u_in_reg:QN", "u_lane0:data_in"],
    "a1": ["u_lane0:data_out", "u_lane1:data_in"],
    "a2": ["u_lane1:data_out", "u_out_reg:D"],
    "dout": ["u_out_reg:QN", "dout"],
}

CONSTRAINTS = """create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 100 [get_ports din]
set_output_delay -clock clk 100 [get_ports dout]
"""


def spef(design, ports, nets):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "quoin-vpu"',
             '*PROGRAM "test"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports] + [""]
    for name, (driver, *loads) in nets.items():
        lines += [f"*D_NET {name} {0.1 * (len(loads) + 1):.1f}", "*CONN"]
        lines.append(f"*I {driver} O" if ":" in driver else f"*P {driver} I")
        lines += [f"*I {load} I" if ":" in load else f"*P {load} O" for load in loads]
        lines.append("*CAP")
        lines += [f"{index} {node} 0.1" for index, node in enumerate([driver, *loads], 1)]
        lines.append("*RES")
        lines += [f"{index} {driver} {load} 20" for index, load in enumerate(loads, 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


@pytest.fixture
def inputs(tmp_path):
    for level, netlist in (("lane", LANE), ("cluster", CLUSTER)):
        (tmp_path / level / "layout").mkdir(parents=True)
        (tmp_path / level / "parasitics").mkdir()
        (tmp_path / level / "layout" / "final.v").write_text(netlist)
    for corner in ("SS", "FF", "TT"):
        (tmp_path / "lane" / "parasitics" / f"{corner}.spef").write_text(
            spef("vpu_lane", [("clk", "I"), ("data_in", "I"), ("data_out", "O")], LANE_NETS))
        (tmp_path / "cluster" / "parasitics" / f"{corner}.spef").write_text(
            spef("vpu_cluster", [("clk", "I"), ("din", "I"), ("dout", "O")], CLUSTER_NETS))
    (tmp_path / "constraints").mkdir()
    for mode in ("func", "shift"):
        (tmp_path / "constraints" / f"cluster_{mode}.sdc").write_text(CONSTRAINTS.format(period=1000))
    return tmp_path


def flat_timing(inputs, **settings):
    environment = dict(os.environ, FLAT_LANE_OUT=str(inputs / "lane"), FLAT_CLUSTER_OUT=str(inputs / "cluster"),
                       FLAT_CONSTRAINTS=str(inputs / "constraints"), **settings)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                            env=environment, capture_output=True, text=True, timeout=600)
    print("\n".join(line for line in result.stdout.splitlines()
                    if line.startswith(("flat_timing", "error:", "parasitics:", "setup:", "hold:"))))
    return result


def drop_net(path, name):
    text = path.read_text()
    path.write_text(re.sub(rf"\*D_NET {re.escape(name)} .*?\*END\n", "", text, flags=re.S))


def test_every_mode_and_corner_passes(inputs):
    result = flat_timing(inputs)
    summary = result.stdout.rstrip().splitlines()[-7:]
    assert result.returncode == 0
    assert sum(": PASS (" in line for line in summary) == 6
    assert summary[-1] == "flat_timing: PASS"


def test_lane_crossing_is_reported(inputs):
    result = flat_timing(inputs, FLAT_CORNER="slow", FLAT_MODE="func")
    assert result.returncode == 0
    assert "u_lane0/u_reg (rising edge-triggered flip-flop" in result.stdout
    assert "Endpoint: u_lane1/u_reg" in result.stdout


def test_missing_lane_parasitics_fail(inputs):
    (inputs / "lane" / "parasitics" / "FF.spef").unlink()
    result = flat_timing(inputs, FLAT_CORNERS="slow fast", FLAT_MODES="func")
    assert result.returncode == 1
    assert "flat_timing func fast: FAIL (could not run)" in result.stdout
    assert "flat_timing func slow: PASS" in result.stdout
    assert result.stdout.rstrip().endswith("flat_timing: FAIL")


def test_missing_netlist_fails(inputs):
    (inputs / "cluster" / "layout" / "final.v").unlink()
    result = flat_timing(inputs, FLAT_CORNER="slow", FLAT_MODE="func")
    assert result.returncode == 2
    assert "final.v not found" in result.stdout


def test_unannotated_lane_net_fails(inputs):
    drop_net(inputs / "lane" / "parasitics" / "SS.spef", "n1")
    result = flat_timing(inputs, FLAT_CORNER="slow", FLAT_MODE="func")
    assert result.returncode == 1
    assert "2 of them on timed nets" in result.stdout
    assert "unannotated: u_lane0/u_in_buf/Y, u_lane1/u_in_buf/Y" in result.stdout


def test_missing_top_half_of_a_boundary_net_fails(inputs):
    drop_net(inputs / "cluster" / "parasitics" / "SS.spef", "a1")
    result = flat_timing(inputs, FLAT_CORNER="slow", FLAT_MODE="func")
    assert result.returncode == 1
    assert "1 partially unannotated drivers, 1 of them on timed nets" in result.stdout


def test_cell_without_liberty_fails(inputs):
    netlist = inputs / "lane" / "layout" / "final.v"
    netlist.write_text(netlist.read_text().replace("BUFx2_ASAP7_75t_R u_in_buf", "BUFx2_UNKNOWN u_in_buf"))
    result = flat_timing(inputs, FLAT_CORNER="slow", FLAT_MODE="func")
    assert result.returncode == 2
    assert "cells without Liberty" in result.stdout


def test_negative_slack_fails_with_misses(inputs):
    (inputs / "constraints" / "cluster_func.sdc").write_text(CONSTRAINTS.format(period=100))
    result = flat_timing(inputs, FLAT_CORNER="slow", FLAT_MODE="func")
    assert result.returncode == 1
    assert "misses: setup" in result.stdout
    assert re.search(r"flat_timing func slow: FAIL \(setup WNS -\d", result.stdout)
