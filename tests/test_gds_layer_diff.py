import pathlib
import subprocess
import sys

import klayout.db as db

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "gds_layer_diff.py"
GATE, M1, V1, M2, M5 = (7, 0), (19, 0), (21, 0), (20, 0), (50, 0)


def write_gds(path, change=None):
    """A top cell with two placements of a small logic cell, a via cell and
    an M2 wire, changed as asked."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("frontier_builder")
    logic = layout.create_cell("INVx1_ASAP7_75t_R")
    logic.shapes(layout.layer(*GATE)).insert(db.Box(0, 0, 80, 1080))
    logic.shapes(layout.layer(*M1)).insert(db.Box(100, 0, 172, 1080))
    via = layout.create_cell("VIA_VIA12")
    via.shapes(layout.layer(*V1)).insert(db.Box(0, 0, 72, 72))
    for layer in (M1, M2):
        via.shapes(layout.layer(*layer)).insert(db.Box(-20, 0, 92, 72))
    for x in (0, 2000):
        top.insert(db.CellInstArray(logic.cell_index(), db.Trans(db.Vector(x, 0))))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(120, 500))))
    top.shapes(layout.layer(*M2)).insert(db.Box(0, 500, 4000, 572))
    if change == "wire":
        top.shapes(layout.layer(*M2)).insert(db.Box(0, 800, 4000, 872))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(2120, 800))))
    elif change == "gate":
        logic.shapes(layout.layer(*GATE)).insert(db.Box(200, 0, 280, 1080))
    elif change == "upper":
        top.shapes(layout.layer(*M5)).insert(db.Box(0, 0, 4000, 96))
    elif change == "moved":
        top.insert(db.CellInstArray(logic.cell_index(), db.Trans(db.Vector(4000, 0))))
    layout.write(str(path))
    return path


def row(report, *first):
    """The words of the report's first table row that begins with the given words."""
    return next(line.split() for line in report.splitlines() if line.split()[:len(first)] == list(first))


def run(tmp_path, base, eco, *options):
    arguments = [base, eco, "--table", tmp_path / "report.rst", *options]
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def test_same_files(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(tmp_path, base, write_gds(tmp_path / "eco.gds"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "gds_layer_diff frontier_builder: SAME" in result.stdout
    assert result.stdout.splitlines()[-1] == "GDS LAYERS SAME"
    assert row((tmp_path / "report.rst").read_text(), "M2") == ["M2", "20/0", "metal", "0", "0", "2"]


def test_metal_change_allowed(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(tmp_path, base, write_gds(tmp_path / "eco.gds", "wire"), "--allow", "M1-M4,V0-V3")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS, 1 shapes and 1 placements differ" in result.stdout
    assert result.stdout.splitlines()[-1] == "GDS LAYERS PASS"
    assert "WARNING" not in result.stdout
    report = (tmp_path / "report.rst").read_text()
    assert row(report, "M2") == ["M2", "20/0", "metal", "0", "1", "2"]
    assert row(report, "frontier_builder", "VIA_VIA12") == ["frontier_builder", "VIA_VIA12", "ECO", "1",
                                                             "M1", "M2", "V1"]


def test_gate_change_fails(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(tmp_path, base, write_gds(tmp_path / "eco.gds", "gate"), "--allow", "M1-M4", "V0-V3")
    assert result.returncode == 1
    assert "WARNING changes outside the metal and via layers: shapes on Gate" in result.stdout
    assert "FAIL, changes outside M1 M2 M3 M4 V0 V1 V2 V3: Gate" in result.stdout
    assert result.stdout.splitlines()[-1] == "GDS LAYERS FAIL"
    report = (tmp_path / "report.rst").read_text()
    assert ".. warning::" in report
    assert row(report, "Gate") == ["Gate", "7/0", "other", "0", "1", "1"]
    assert row(report, "INVx1_ASAP7_75t_R") == ["INVx1_ASAP7_75t_R", "Gate", "0", "1"]


def test_gate_change_reported_without_allow(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(tmp_path, base, write_gds(tmp_path / "eco.gds", "gate"))
    assert result.returncode == 0
    assert "WARNING changes outside the metal and via layers: shapes on Gate" in result.stdout
    assert "DIFFERENT, 1 shapes and 0 placements differ" in result.stdout


def test_upper_metal_fails(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(tmp_path, base, write_gds(tmp_path / "eco.gds", "upper"), "--allow",
                 *"M1 M2 M3 M4 V0 V1 V2 V3".split())
    assert result.returncode == 1
    assert "WARNING" not in result.stdout
    assert "FAIL, changes outside M1 M2 M3 M4 V0 V1 V2 V3: M5" in result.stdout


def test_new_placement_fails(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(tmp_path, base, write_gds(tmp_path / "eco.gds", "moved"), "--allow", "M1-M4,V0-V3")
    assert result.returncode == 1
    assert "placements of INVx1_ASAP7_75t_R" in result.stdout
    assert "FAIL, changes outside M1 M2 M3 M4 V0 V1 V2 V3: INVx1_ASAP7_75t_R" in result.stdout


def test_missing_file(tmp_path):
    result = run(tmp_path, write_gds(tmp_path / "base.gds"), tmp_path / "absent.gds")
    assert result.returncode == 1
    assert "absent.gds is missing" in result.stdout
    assert result.stdout.splitlines()[-1] == "GDS LAYERS FAIL"
    assert not (tmp_path / "report.rst").exists()


def test_unreadable_file(tmp_path):
    (tmp_path / "broken.gds").write_bytes(b"not a stream file\n" * 10)
    result = run(tmp_path, write_gds(tmp_path / "base.gds"), tmp_path / "broken.gds")
    assert result.returncode == 1
    assert "broken.gds cannot be read" in result.stdout


def test_missing_top_cell(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(tmp_path, base, base, "--top", "bank_partition")
    assert result.returncode == 1
    assert "holds no cell bank_partition" in result.stdout


def test_unknown_layer_span(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(tmp_path, base, base, "--allow", "M4-M1")
    assert result.returncode == 2
    assert "runs backwards" in result.stderr
