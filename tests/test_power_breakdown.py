import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "power_breakdown.py"

CLOCK_RATE = 2.7e9
RING_RATE = 4.0e8
GATE_RATE = 2.7e8

NETLIST = r"""module tiny_level (clk,
    ring_clk,
    scan_en,
    d,
    q);
 input clk;
 input ring_clk;
 input scan_en;
 input d;
 output q;

 wire clknet_0;
 wire gated;
 wire [1:0] address;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_R \u_core.u_gate.u_icg  (.CLK(clknet_0),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R \u_core.data_q$_DFF_P_  (.CLK(gated),
    .D(d),
    .QN(data_qn),
    .SE(scan_en),
    .SI(d));
 SDFHx1_ASAP7_75t_R \u_core.free_q$_DFF_P_  (.CLK(clknet_0),
    .D(d),
    .QN(free_qn),
    .SE(scan_en),
    .SI(d));
 SDFHx1_ASAP7_75t_R \u_ring.ring_q$_DFF_P_  (.CLK(ring_clk),
    .D(d),
    .QN(ring_qn),
    .SE(scan_en),
    .SI(d));
 TIELOx1_ASAP7_75t_R spare_g00_tie_0 (.L(spare_tie));
 SDFHx1_ASAP7_75t_R spare_g00_register_0 (.CLK(spare_tie),
    .D(spare_tie),
    .SE(spare_tie),
    .SI(spare_tie));
 fakeram_256x64 \g_slice[0].u_slice.u_ram.u_ram  (.rd_out({read_1_1,
    read_1_0}),
    .addr_in(address),
    .wd_in({data_qn,
    free_qn}),
    .we_in(write),
    .ce_in(enable),
    .clk(clknet_0));
 fakeram_256x64 \g_slice[1].u_slice.u_ram.u_ram  (.rd_out({read_2_1,
    read_2_0}),
    .addr_in({address[1],
    address[0]}),
    .wd_in({free_qn,
    data_qn}),
    .we_in(write),
    .ce_in(enable),
    .clk(clknet_0));
 BUFx2_ASAP7_75t_R hold1 (.A(d),
    .Y(d_late));
 NAND2x1_ASAP7_75t_R _101_ (.A(d_late),
    .B(ring_qn),
    .Y(q));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
"""

ROWS = {
    "clkbuf_0": ("BUFx4_ASAP7_75t_R", 2e-4, 3e-4, 1e-6),
    "u_core.u_gate.u_icg": ("ICGx1_ASAP7_75t_R", 1e-5, 0.0, 1e-7),
    "u_core.data_q$_DFF_P_": ("SDFHx1_ASAP7_75t_R", 5e-5, 1e-6, 1e-7),
    "u_core.free_q$_DFF_P_": ("SDFHx1_ASAP7_75t_R", 2e-4, 2e-6, 1e-7),
    "u_ring.ring_q$_DFF_P_": ("SDFHx1_ASAP7_75t_R", 3e-5, 1e-6, 1e-7),
    "spare_g00_tie_0": ("TIELOx1_ASAP7_75t_R", 0.0, 0.0, 1e-8),
    "spare_g00_register_0": ("SDFHx1_ASAP7_75t_R", 0.0, 0.0, 1e-7),
    "g_slice[0].u_slice.u_ram.u_ram": ("fakeram_256x64", 3e-3, 1e-7, 1e-4),
    "g_slice[1].u_slice.u_ram.u_ram": ("fakeram_256x64", 2e-3, 2e-7, 1e-4),
    "hold1": ("BUFx2_ASAP7_75t_R", 1e-6, 2e-6, 1e-8),
    "_101_": ("NAND2x1_ASAP7_75t_R", 2e-6, 5e-6, 1e-8),
    "FILLER_0_1": ("FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
}

ALLOWANCE_MW = 1.5
LOOP = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def total_mw(names=None):
    return sum(sum(ROWS[name][1:]) for name in (names or ROWS)) * 1e3


def activity():
    values = {"clk": (CLOCK_RATE, 0.5), "ring_clk": (RING_RATE, 0.5), "d": (1e8, 0.3),
              "u_core.u_gate.u_icg.CLK": (CLOCK_RATE, 0.5), "u_core.u_gate.u_icg.ENA": (GATE_RATE, 0.1),
              "u_core.u_gate.u_icg.GCLK": (GATE_RATE, 0.05)}
    for slice_index, enable in ((0, 0.4), (1, 0.2)):
        ram = f"g_slice[{slice_index}].u_slice.u_ram.u_ram"
        values[f"{ram}.clk"] = (CLOCK_RATE, 0.5)
        values[f"{ram}.ce_in"] = (1e8, enable)
        values[f"{ram}.we_in"] = (4e8, 0.2)
        for bit in range(2):
            values[f"{ram}.addr_in[{bit}]"] = (8e7 * (bit + 1), 0.5)
            values[f"{ram}.wd_in[{bit}]"] = (6e6, 0.5)
            values[f"{ram}.rd_out[{bit}]"] = (1e6, 0.5)
    return values


def report(level, power_mw, macro_mw, notes=()):
    figures = {"power_mw": power_mw, "internal_power_mw": 1.0, "switching_power_mw": 1.0, "leakage_power_mw": 1.0,
               "clock_power_mw": 1.0, "sequential_power_mw": 1.0, "combinational_power_mw": 1.0,
               "macro_power_mw": macro_mw}
    return {"top": level, "figures": {},
            "checks": {"power": {"figures": {name: {"value": value} for name, value in figures.items()},
                                 "notes": ["activity comes from a run without cell delays", *notes]}}}


def write_run(folder, level, rows, values, report_data):
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += [f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}"
              for name, (cell, internal, switching, leakage) in rows.items()]
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    escaped = {name.replace("[", "\\[").replace("]", "\\]"): value for name, value in values.items()}
    text = "".join(f'set "::so::activity({name})" {{{rate:g} {duty:g}}}\n' for name, (rate, duty) in escaped.items())
    (folder / "activity" / "activity.tcl").write_text(text + LOOP)
    (folder / "report.json").write_text(json.dumps(report_data))


@pytest.fixture
def level(tmp_path):
    signoff = tmp_path / "tiny_level.full"
    sram_mw = total_mw([name for name in ROWS if ROWS[name][0] == "fakeram_256x64"])
    write_run(signoff, "tiny_level", ROWS, activity(),
              report("tiny_level", total_mw() + 2 * ALLOWANCE_MW, sram_mw + 2 * ALLOWANCE_MW))
    (tmp_path / "final.v").write_text(NETLIST)
    (tmp_path / "limits.toml").write_text("[power]\nmacro_mw.fakeram_256x64 = 1.5\n")
    return tmp_path


def run(folder, level_name="tiny_level", signoff=None, netlist="final.v"):
    result = subprocess.run([sys.executable, str(SCRIPT), level_name, str(signoff or folder / f"{level_name}.full"),
                             str(folder / netlist), "--limits", str(folder / "limits.toml"),
                             "--out", str(folder / "power.rst"), "--json", str(folder / "power.json")],
                            capture_output=True, text=True)
    breakdown = json.loads((folder / "power.json").read_text()) if result.returncode == 0 else None
    return result, breakdown


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_sums_on_a_tiny_level(level):
    result, breakdown = run(level)
    assert result.returncode == 0, result.stdout
    kinds = breakdown["kinds"]
    assert kinds["SRAM macros"]["cells"] == 2
    assert kinds["SRAM macros"]["total_mw"] == pytest.approx(total_mw(["g_slice[0].u_slice.u_ram.u_ram",
                                                                       "g_slice[1].u_slice.u_ram.u_ram"]))
    assert kinds["clock tree buffers and inverters"]["total_mw"] == pytest.approx(total_mw(["clkbuf_0"]))
    assert kinds["clock gates"]["cells"] == 1
    assert kinds["registers"]["cells"] == 4
    assert kinds["hold buffers"]["total_mw"] == pytest.approx(total_mw(["hold1"]))
    assert kinds["other logic"]["cells"] == 2
    assert kinds["physical-only cells"] == {"cells": 1, "internal_mw": 0.0, "switching_mw": 0.0,
                                            "leakage_mw": 0.0, "total_mw": 0.0}
    assert sum(kind["total_mw"] for kind in kinds.values()) == pytest.approx(total_mw())
    assert breakdown["power_outside_allowance_mw"] == pytest.approx(total_mw())
    assert breakdown["allowance"]["srams"] == 2

    units = breakdown["units"]
    assert set(units) == {"g_slice[*].u_slice", "u_core", "u_ring", "flow-inserted and top-level cells"}
    assert units["u_core"]["cells"] == 3
    assert units["flow-inserted and top-level cells"]["total_mw"] == pytest.approx(
        total_mw(["clkbuf_0", "spare_g00_tie_0", "spare_g00_register_0", "hold1", "_101_", "FILLER_0_1"]))
    assert sum(unit["total_mw"] for unit in units.values()) == pytest.approx(total_mw())

    gating = breakdown["clock_gating"]
    assert (gating["gated_registers"], gating["clocked_registers"], gating["registers"]) == (1, 3, 4)
    assert gating["gated_share_pct"] == pytest.approx(25.0)
    assert gating["unclocked_registers"] == ["spare_g00_register_0"]
    [gate] = gating["gates"]
    assert gate["registers"] == 1 and gate["clock"] == "clk"
    assert gate["open_pct"] == pytest.approx(100 * GATE_RATE / CLOCK_RATE)
    assert gate["ena_duty"] == pytest.approx(0.1)

    [srams] = breakdown["srams"]
    assert srams["srams"] == "g_slice[*].u_slice.u_ram.u_ram" and srams["count"] == 2 and srams["gated"] == 0
    assert srams["ce_in_duty"] == pytest.approx(0.3)
    assert srams["per_s"]["addr_in"] == pytest.approx(1.2e8)
    assert srams["per_s"]["clk"] == pytest.approx(CLOCK_RATE)
    assert "Power of tiny_level" in (level / "power.rst").read_text()


def test_a_truncated_instances_table_fails(level):
    path = level / "tiny_level.full" / "power" / "instances.tsv"
    path.write_text(path.read_text()[:-12])
    result, _ = run(level)
    assert result.returncode == 1
    assert "cut short" in result.stdout


def test_a_row_lost_at_a_line_end_fails(level):
    path = level / "tiny_level.full" / "power" / "instances.tsv"
    path.write_text("".join(path.read_text().splitlines(keepends=True)[:-1]))
    result, _ = run(level)
    assert result.returncode == 1
    assert "have no power row (FILLER_0_1)" in result.stdout


def test_an_unparsed_row_fails(level):
    edit(level / "tiny_level.full" / "power" / "instances.tsv", "hold1\tBUFx2_ASAP7_75t_R\t",
         "hold1\tBUFx2_ASAP7_75t_R\tx")
    result, _ = run(level)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_a_missing_gate_activity_fails(level):
    edit(level / "tiny_level.full" / "activity" / "activity.tcl", "u_core.u_gate.u_icg.GCLK",
         "u_core.u_gate.u_icg.GCLX")
    result, _ = run(level)
    assert result.returncode == 1
    assert "no activity for the clock gate output u_core.u_gate.u_icg.GCLK nor its net gated" in result.stdout


def test_a_missing_sram_pin_activity_fails(level):
    edit(level / "tiny_level.full" / "activity" / "activity.tcl", "u_ram.wd_in\\[1\\]", "u_ram.wd_in\\[7\\]")
    result, _ = run(level)
    assert result.returncode == 1
    assert "no activity for the SRAM pin g_slice[0].u_slice.u_ram.u_ram.wd_in[1]" in result.stdout


def test_an_unparsed_activity_line_fails(level):
    path = level / "tiny_level.full" / "activity" / "activity.tcl"
    path.write_text('set ::so::activity(d) {1e8}\n' + path.read_text())
    result, _ = run(level)
    assert result.returncode == 1
    assert "activity.tcl:1: unparsed line" in result.stdout


def test_a_sum_mismatch_fails(level):
    path = level / "tiny_level.full" / "report.json"
    data = json.loads(path.read_text())
    data["checks"]["power"]["figures"]["power_mw"]["value"] *= 1.01
    path.write_text(json.dumps(data))
    result, _ = run(level)
    assert result.returncode == 1
    assert "not the" in result.stdout and "of report.json" in result.stdout


def test_a_macro_power_without_the_allowance_fails(level):
    path = level / "tiny_level.full" / "report.json"
    data = json.loads(path.read_text())
    data["checks"]["power"]["figures"]["macro_power_mw"]["value"] -= 2 * ALLOWANCE_MW
    path.write_text(json.dumps(data))
    result, _ = run(level)
    assert result.returncode == 1
    assert "macro_power_mw" in result.stdout


def test_a_missing_report_section_fails(level):
    path = level / "tiny_level.full" / "report.json"
    data = json.loads(path.read_text())
    del data["checks"]["power"]
    path.write_text(json.dumps(data))
    result, _ = run(level)
    assert result.returncode == 1
    assert "no power section" in result.stdout


def test_a_missing_file_fails(level):
    (level / "tiny_level.full" / "activity" / "activity.tcl").unlink()
    result, _ = run(level)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_limits_without_an_allowance_fail(level):
    (level / "limits.toml").write_text("[limits]\nir_drop_pct = 0.6\n")
    result, _ = run(level)
    assert result.returncode == 1
    assert "no [power] macro_mw" in result.stdout


def test_an_unknown_cell_fails(level):
    edit(level / "final.v", "NAND2x1_ASAP7_75t_R _101_", "mystery_macro _101_")
    edit(level / "tiny_level.full" / "power" / "instances.tsv", "NAND2x1_ASAP7_75t_R", "mystery_macro")
    result, _ = run(level)
    assert result.returncode == 1
    assert "_101_ is a mystery_macro" in result.stdout


TOP_NETLIST = r"""module tiny_top (clk,
    ring_clk,
    d);
 input clk;
 input ring_clk;
 input d;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clknet_0));
 SDFHx1_ASAP7_75t_R \u_glue.state_q$_DFF_P_  (.CLK(clknet_0),
    .D(d),
    .QN(state_qn));
 tiny_partition u_part_0 (.clk(clknet_0),
    .ring_clk(ring_clk),
    .d(state_qn));
 tiny_partition u_part_1 (.clk(clknet_0),
    .ring_clk(ring_clk),
    .d(state_qn));
endmodule
"""

TOP_ROWS = {
    "clkbuf_0": ("BUFx4_ASAP7_75t_R", 1e-4, 2e-4, 1e-6),
    "u_glue.state_q$_DFF_P_": ("SDFHx1_ASAP7_75t_R", 4e-5, 1e-6, 1e-7),
    "u_part_0": ("tiny_partition", 0.0, 0.0, 0.0),
    "u_part_1": ("tiny_partition", 0.0, 0.0, 0.0),
}
PARTITION_MW = 10.0012


@pytest.fixture
def top(tmp_path):
    top_mw = sum(sum(row[1:]) for row in TOP_ROWS.values()) * 1e3
    note = "each tiny_partition counts with the 10.00 mW of its own run"
    write_run(tmp_path / "tiny_top.full", "tiny_top", TOP_ROWS, activity(),
              report("tiny_top", top_mw + 2 * PARTITION_MW, 2 * PARTITION_MW, [note]))
    partition_rows = {"u_ram_0": ("fakeram_256x64", 3e-3, 0.0, 1e-4), "u_ram_1": ("fakeram_256x64", 3e-3, 0.0, 1e-4),
                      "_1_": ("NAND2x1_ASAP7_75t_R", 1e-6, 1e-6, 1e-8)}
    write_run(tmp_path / "tiny_partition.full", "tiny_partition", partition_rows, activity(),
              report("tiny_partition", PARTITION_MW, 6.2 + 3.0))
    (tmp_path / "final.v").write_text(TOP_NETLIST)
    (tmp_path / "limits.toml").write_text("[power]\nmacro_mw.fakeram_256x64 = 1.5\n")
    return tmp_path, top_mw


def test_the_top_counts_partitions_and_their_srams(top):
    folder, top_mw = top
    result, breakdown = run(folder, "tiny_top")
    assert result.returncode == 0, result.stdout
    partitions = breakdown["kinds"]["partitions"]
    assert partitions["cells"] == 2 and partitions["total_mw"] == pytest.approx(2 * PARTITION_MW)
    assert partitions["internal_mw"] is None
    assert breakdown["allowance"]["srams"] == 4 and breakdown["allowance"]["own_srams"] == 0
    assert breakdown["power_outside_allowance_mw"] == pytest.approx(top_mw + 2 * PARTITION_MW - 4 * ALLOWANCE_MW)
    assert breakdown["units"]["tiny_partition partitions"]["cells"] == 2
    assert breakdown["clock_network"]["endpoints"] == 5
    assert breakdown["srams"] == []


def test_a_partition_run_that_disagrees_with_the_note_fails(top):
    folder, _ = top
    path = folder / "tiny_partition.full" / "report.json"
    data = json.loads(path.read_text())
    data["checks"]["power"]["figures"]["power_mw"]["value"] = 10.2
    path.write_text(json.dumps(data))
    result, _ = run(folder, "tiny_top")
    assert result.returncode == 1
    assert "the note counts tiny_partition with 10.00 mW" in result.stdout


def test_a_partition_with_a_power_row_of_its_own_fails(top):
    folder, _ = top
    edit(folder / "tiny_top.full" / "power" / "instances.tsv", "u_part_1\ttiny_partition\t0.0\t0.0\t0.0\t0.0",
         "u_part_1\ttiny_partition\t0.001\t0.0\t0.0\t0.001")
    result, _ = run(folder, "tiny_top")
    assert result.returncode == 1
    assert "would count twice" in result.stdout


def test_an_unparsed_netlist_statement_fails(level):
    edit(level / "final.v", " FILLER_ASAP7_75t_R FILLER_0_1 ();\n", " FILLER_ASAP7_75t_R FILLER_0_1 ();\n assign q = d;\n")
    result, _ = run(level)
    assert result.returncode == 1
    assert f"final.v:{NETLIST.count(chr(10))}: assign statements are not expected" in result.stdout
