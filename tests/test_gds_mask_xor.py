import pathlib
import subprocess
import sys

import klayout.db as db

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "gds_mask_xor.py"
M1, V1, M2 = (19, 0), (21, 0), (20, 0)
LAYERS = ["--layer", "M1=19/0", "--layer", "M2=20/0"]


def write_gds(path, via_at=None):
    """A top cell with one logic cell, whose pin is an M1 bar 72 wide, and an
    M2 wire; via_at places a via cell VIA_VIA12 with its 72-square M1 and M2
    enclosures at that point."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("frontier_builder")
    logic = layout.create_cell("INVx1_ASAP7_75t_R")
    logic.shapes(layout.layer(*M1)).insert(db.Box(100, 0, 172, 1080))
    via = layout.create_cell("VIA_VIA12")
    for layer in (M1, V1, M2):
        via.shapes(layout.layer(*layer)).insert(db.Box(0, 0, 72, 72))
    top.insert(db.CellInstArray(logic.cell_index(), db.Trans()))
    top.shapes(layout.layer(*M2)).insert(db.Box(0, 2000, 4000, 2072))
    if via_at is not None:
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(*via_at))))
    layout.write(str(path))
    return path


def run(base, eco, *options):
    arguments = [base, eco, "--top", "frontier_builder", *LAYERS, *options]
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def test_via_inside_pin_keeps_m1(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    eco = write_gds(tmp_path / "eco.gds", via_at=(100, 500))
    result = run(base, eco, "--same", "M1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "M1: 0.000000 um2 differ, in 1 windows round 1 via placements" in result.stdout
    assert "M2: 0.000324 um2 differ" in result.stdout
    assert result.stdout.splitlines()[-1] == "GDS LAYERS PASS"


def test_via_beside_pin_changes_m1(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    eco = write_gds(tmp_path / "eco.gds", via_at=(140, 500))
    result = run(base, eco, "--same", "M1")
    assert result.returncode == 1
    assert "M1: 0.000180 um2 differ" in result.stdout
    assert "gds_mask_xor: FAIL, M1 differ" in result.stdout
    assert result.stdout.splitlines()[-1] == "GDS LAYERS FAIL"


def test_changed_layer_required_same_fails(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    eco = write_gds(tmp_path / "eco.gds", via_at=(100, 500))
    result = run(base, eco, "--same", "M1", "M2")
    assert result.returncode == 1
    assert "gds_mask_xor: FAIL, M2 differ" in result.stdout


def test_no_changed_via_fails(tmp_path):
    base = write_gds(tmp_path / "base.gds", via_at=(100, 500))
    eco = write_gds(tmp_path / "eco.gds", via_at=(100, 500))
    result = run(base, eco, "--same", "M1")
    assert result.returncode == 1
    assert "no via placement differs" in result.stdout
    assert result.stdout.splitlines()[-1] == "GDS LAYERS FAIL"


def test_missing_layer_fails(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    eco = write_gds(tmp_path / "eco.gds", via_at=(100, 500))
    result = run(base, eco, "--layer", "M9=90/0", "--same", "M9")
    assert result.returncode == 1
    assert "M9 (90/0) is not in the layer table" in result.stdout


def test_missing_file_fails(tmp_path):
    eco = write_gds(tmp_path / "eco.gds", via_at=(100, 500))
    result = run(tmp_path / "absent.gds", eco, "--same", "M1")
    assert result.returncode == 1
    assert "cannot read" in result.stdout
    assert result.stdout.splitlines()[-1] == "GDS LAYERS FAIL"
