import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "path_class_table.py"

HEADER = "scope,corner,class,check,endpoints,worst_slack_ps,failing,depth,skew_ps,cell_ps,wire_ps,start,end"
CLASSES = ["partition_ports_partition", "pending_hit_merge", "subbank_rmw", "sram_inputs",
           "sram_read_scanner", "scanner_compaction", "ring"]


def partition_rows(skip=None):
    rows = [HEADER]
    for corner, check in (("SS", "max"), ("FF", "min")):
        for index, name in enumerate(CLASSES):
            if name == skip:
                continue
            rows.append(f"partition,{corner},{name},{check},{100 + index},{-12.5 + index},{3 if index == 0 else 0},"
                        f"{4 + index},-8.0,300.0,40.0,a/CLK,b/D")
        rows.append(f"partition,{corner},other,{check},25,55.0,0,2,1.0,90.0,5.0,c/CLK,d/D")
        for side in ("max", "min"):
            rows.append(f"partition,{corner},total,{side},900,-12.5,3,,,,,,")
            rows.append(f"partition,{corner},total_tns,{side},,-30.0,,,,,,,")
    return rows


def run(tmp_path, lines):
    path = tmp_path / "classes.csv"
    path.write_text("\n".join(lines) + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_good_input_gives_tables(tmp_path):
    result = run(tmp_path, partition_rows())
    assert result.returncode == 0, result.stderr
    assert "pending-buffer hit and merge" in result.stdout
    assert "-12.5" in result.stdout
    assert "setup at SS" in result.stdout


def test_missing_class_fails(tmp_path):
    result = run(tmp_path, partition_rows(skip="sram_inputs"))
    assert result.returncode != 0
    assert "sram_inputs" in result.stderr


def test_malformed_row_fails(tmp_path):
    lines = partition_rows()
    lines[3] = "partition,SS,subbank_rmw,max,102,not-a-number,0,6,-8.0,300.0,40.0,a/CLK,b/D"
    result = run(tmp_path, lines)
    assert result.returncode != 0
    assert "not a number" in result.stderr


def test_short_row_fails(tmp_path):
    lines = partition_rows()
    lines[2] = "partition,SS,pending_hit_merge,max,101"
    result = run(tmp_path, lines)
    assert result.returncode != 0


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.csv")],
                            capture_output=True, text=True)
    assert result.returncode != 0
