import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "interface_spread.py"

GOOD = """\
frontier_builder flat with 8 x bank_partition at SS, parasitics extracted
ring ports on ring_clk    158 registers  min   306.8  mean   315.0  max   331.7  off mean   16.7 ps
in   ports on clk        1088 registers  min   313.6  mean   320.7  max   330.4  off mean    9.7 ps
"""


def run(tmp_path, *logs):
    arguments = []
    for index, text in enumerate(logs):
        path = tmp_path / f"flat_{index}.log"
        path.write_text(text)
        arguments.append(f"C{index}={path}")
    return subprocess.run([sys.executable, str(SCRIPT), "30", "in,ring", *arguments], capture_output=True, text=True)


def test_interfaces_within_the_budget_pass(tmp_path):
    result = run(tmp_path, GOOD, GOOD)
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip().endswith("INTERFACE SPREAD PASS")


def test_a_late_register_fails(tmp_path):
    late = GOOD.replace("max   330.4  off mean    9.7", "max   363.4  off mean   42.7")
    result = run(tmp_path, GOOD, late)
    assert result.returncode == 1
    assert "C1 in on clk: 42.7 ps about the mean" in result.stdout


def test_a_log_without_interfaces_fails(tmp_path):
    result = run(tmp_path, GOOD, "x flat at FF, parasitics extracted\nFLAT TIMING PASS\n")
    assert result.returncode == 1
    assert "reports no interface" in result.stdout


def test_an_unparsed_line_fails(tmp_path):
    result = run(tmp_path, GOOD + "in   ports on clk  garbled\n")
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_a_figure_that_disagrees_with_its_extremes_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("off mean    9.7", "off mean    2.0"))
    assert result.returncode == 1
    assert "disagrees" in result.stdout


def test_ideal_wires_fail(tmp_path):
    result = run(tmp_path, GOOD.replace("parasitics extracted", "parasitics none, wires are ideal"))
    assert result.returncode == 1
    assert "without extracted wires" in result.stdout


def test_a_missing_interface_fails(tmp_path):
    result = run(tmp_path, "\n".join(line for line in GOOD.splitlines() if not line.startswith("in ")) + "\n")
    assert result.returncode == 1
    assert "does not report interface in" in result.stdout
