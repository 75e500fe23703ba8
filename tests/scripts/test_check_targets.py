# Target check on small databases

import pathlib
import subprocess

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
CHECK = REPOSITORY / "scripts" / "check_targets.py"
BUILDER = pathlib.Path(__file__).resolve().parent / "small_level.py"


def openroad(*arguments):
    result = subprocess.run(["openroad", "-threads", "1", "-python", "-exit", *map(str, arguments)],
                            capture_output=True, text=True, timeout=300)
    lines = [line for line in result.stdout.splitlines()
             if line.startswith(("check_targets", "error:", "small_level"))
             or line.endswith((": pass", ": MISS"))]
    print("\n".join(lines))
    return result


def build(*arguments):
    result = openroad(BUILDER, *arguments)
    assert result.returncode == 0, result.stdout + result.stderr


def item(result, name):
    return next(line for line in result.stdout.splitlines() if line.startswith(f"{name}: "))


@pytest.fixture(scope="module")
def lane(tmp_path_factory):
    folder = tmp_path_factory.mktemp("lane")
    build("lane", folder, "--views")
    return folder


@pytest.fixture(scope="module")
def cluster(tmp_path_factory, lane):
    folder = tmp_path_factory.mktemp("cluster")
    build("cluster", folder, "--lane-folder", lane)
    return folder


def check_lane(database, *options):
    return openroad(CHECK, "lane", "--odb", database, *options)


def check_cluster(database, lane, *options):
    return openroad(CHECK, "cluster", "--odb", database, "--lane-odb", lane / "lane.odb",
                    "--lane-lib", lane / "vpu_lane_slow.lib", *options)


def test_lane_passes(lane):
    result = check_lane(lane / "lane.odb", "--estimate")
    assert result.returncode == 0
    assert "check_targets lane: PASS" in result.stdout


@pytest.mark.parametrize("fault, missed", [
    ("port_north", "port sides"),
    ("port_order", "port order"),
    ("sram_outside", "srams"),
    ("slvt", "slvt"),
    ("no_spares", "spares"),
    ("outline", "outline"),
    ("long_stall", "b0 stall reserve"),
])
def test_lane_fault_fails(tmp_path, fault, missed):
    build("lane", tmp_path, "--fault", fault)
    result = check_lane(tmp_path / "lane.odb", "--estimate")
    assert result.returncode == 1
    assert item(result, missed).endswith(": MISS")
    assert "check_targets lane: FAIL" in result.stdout


def test_missing_database_fails(tmp_path):
    result = check_lane(tmp_path / "absent.odb", "--estimate")
    assert result.returncode == 2
    assert "could not run" in result.stdout


def test_missing_parasitics_fail(lane, tmp_path):
    result = check_lane(lane / "lane.odb", "--spef", tmp_path / "absent.spef")
    assert result.returncode == 2
    assert "not found" in result.stdout


def test_unmatched_parasitics_fail(lane, tmp_path):
    # Annotate the clock net alone
    spef = tmp_path / "clock_only.spef"
    spef.write_text('*SPEF "IEEE 1481-1998"\n*DESIGN "vpu_lane"\n*DATE "0"\n*VENDOR "quoin-vpu"\n'
                    '*PROGRAM "test"\n*VERSION "1"\n*DESIGN_FLOW "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                    "*BUS_DELIMITER [ ]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n"
                    "*D_NET clk 0.5\n*CONN\n*P clk I\n*CAP\n1 clk 0.5\n*END\n")
    result = check_lane(lane / "lane.odb", "--spef", spef)
    assert result.returncode == 2
    assert "timed nets not fully annotated" in result.stdout


def test_renamed_stall_registers_fail(tmp_path):
    build("lane", tmp_path, "--fault", "no_stall_registers")
    result = check_lane(tmp_path / "lane.odb", "--estimate")
    assert result.returncode == 2
    assert "results_in_flight" in result.stdout


def test_cluster_passes(lane, cluster):
    result = check_cluster(cluster / "cluster.odb", lane, "--estimate")
    assert result.returncode == 0
    assert "check_targets cluster: PASS" in result.stdout


@pytest.mark.parametrize("fault, missed", [
    ("wide_channel", "channels"),
    ("flipped_row", "lane pin order"),
    ("port_order", "port order"),
    ("long_arbitration", "b0 arbitration reserve"),
])
def test_cluster_fault_fails(lane, tmp_path, fault, missed):
    build("cluster", tmp_path, "--lane-folder", lane, "--fault", fault)
    result = check_cluster(tmp_path / "cluster.odb", lane, "--estimate")
    assert result.returncode == 1
    assert item(result, missed).endswith(": MISS")
    assert "check_targets cluster: FAIL" in result.stdout


def test_lane_without_srams_fails_the_cluster(lane, cluster, tmp_path):
    build("lane", tmp_path, "--fault", "sram_outside")
    result = openroad(CHECK, "cluster", "--odb", cluster / "cluster.odb", "--lane-odb", tmp_path / "lane.odb",
                      "--lane-lib", lane / "vpu_lane_slow.lib", "--estimate")
    assert result.returncode == 1
    assert item(result, "cluster srams").endswith(": MISS")
