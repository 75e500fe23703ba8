# Layer comparison on small layouts

import pathlib
import subprocess
import sys

import klayout.db as kdb

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
COMPARE = REPOSITORY / "scripts" / "compare_layers.py"


def layout(path, m1_top=100, m2=True, pad=False, v0=True):
    # Draw a cell with an M1 pin under an M2 wire, placed twice
    design = kdb.Layout()
    design.dbu = 0.001
    top = design.create_cell("vpu_lane")
    cell = design.create_cell("NAND2x2_ASAP7_75t_SL")
    cell.shapes(design.layer(19, 0)).insert(kdb.Box(0, 0, 18, m1_top))
    if v0:
        cell.shapes(design.layer(18, 0)).insert(kdb.Box(0, 0, 18, 18))
    if pad:
        top.shapes(design.layer(19, 0)).insert(kdb.Box(1000, 40, 1018, 62))
    if m2:
        top.shapes(design.layer(20, 0)).insert(kdb.Box(900, 40, 1100, 58))
    for x in (1000, 2000):
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(x, 0)))
    design.write(str(path))
    return path


def compare(tmp_path, b0):
    a0 = layout(tmp_path / "a0.gds")
    report = tmp_path / "compare.rpt"
    result = subprocess.run([sys.executable, str(COMPARE), str(a0), str(b0), "--report", str(report),
                             "--threads", "1"], capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result, report


def test_equal_layouts_pass(tmp_path):
    result, report = compare(tmp_path, layout(tmp_path / "b0.gds"))
    assert result.returncode == 0
    assert "PASS: 0 of 2 layers below V1 differ" in report.read_text()


def test_metal_above_v1_is_free(tmp_path):
    result, _ = compare(tmp_path, layout(tmp_path / "b0.gds", m2=False))
    assert result.returncode == 0


def test_pad_inside_the_pin_passes(tmp_path):
    result, _ = compare(tmp_path, layout(tmp_path / "b0.gds", pad=True))
    assert result.returncode == 0


def test_pad_past_the_pin_fails(tmp_path):
    result, report = compare(tmp_path, layout(tmp_path / "b0.gds", m1_top=50, pad=True))
    assert result.returncode == 1
    assert "FAIL: 1 of 2 layers below V1 differ" in report.read_text()


def test_changed_m1_fails(tmp_path):
    result, _ = compare(tmp_path, layout(tmp_path / "b0.gds", m1_top=120))
    assert result.returncode == 1


def test_lost_layer_fails(tmp_path):
    result, report = compare(tmp_path, layout(tmp_path / "b0.gds", v0=False))
    assert result.returncode == 1
    assert "18/0" in report.read_text()


def test_missing_file_fails(tmp_path):
    result, _ = compare(tmp_path, tmp_path / "none.gds")
    assert result.returncode == 1
    assert "no B0 GDS" in result.stdout


def test_other_top_cell_fails(tmp_path):
    b0 = layout(tmp_path / "b0.gds")
    design = kdb.Layout()
    design.read(str(b0))
    design.top_cell().name = "vpu_cluster"
    design.write(str(b0))
    result, _ = compare(tmp_path, b0)
    assert result.returncode == 1
    assert "top cells differ" in result.stdout
