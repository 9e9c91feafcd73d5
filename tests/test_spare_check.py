import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))

import check_floorplan as cf  # noqa: E402

CELLS = [
    ("SDFHx1_ASAP7_75t_R", 1.35, "CLK D SE SI", "QN"),
    ("NAND2x1_ASAP7_75t_R", 0.324, "A B", "Y"),
    ("TIELOx1_ASAP7_75t_R", 0.162, "", "L"),
    ("INVx1_ASAP7_75t_R", 0.162, "A", "Y"),
]
TABLE = [("register", "SDFHx1_ASAP7_75t_R", 1), ("nand2", "NAND2x1_ASAP7_75t_R", 2), ("tie", "TIELOx1_ASAP7_75t_R", 2)]
SETTINGS = {"spare_groups": "2", "spare_reach": "20.0", "spare_share": "50", "pin_clock": "clk",
            "spare_clock_reach": "5.0"}


def write_lef(path):
    lines = [f"MACRO {PARTITION}", "  CLASS BLOCK ;", "  SIZE 30 BY 30 ;", f"END {PARTITION}"]
    for cell, width, inputs, outputs in CELLS:
        lines += [f"MACRO {cell}", f"  SIZE {width} BY 0.27 ;"]
        for pin, direction in [(pin, "INPUT") for pin in inputs.split()] + [(outputs, "OUTPUT")]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
        lines.append(f"END {cell}")
    path.write_text("\n".join(lines) + "\n")


def add_group(components, nets, group, middle, y=10.0):
    prefix = f"spare_g{group:02d}"
    cells = [("register_0", "SDFHx1"), ("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"),
             ("tie_0", "TIELOx1"), ("tie_1", "TIELOx1")]
    for place, (name, cell) in enumerate(cells):
        components[f"{prefix}_{name}"] = [f"{cell}_ASAP7_75t_R", middle - 3.0 + 1.5 * place, y]
    nets[f"{prefix}_tie_0_net"] = [(f"{prefix}_tie_0", "L"), (f"{prefix}_register_0", "D"),
                                   (f"{prefix}_register_0", "SE"), (f"{prefix}_nand2_0", "A"),
                                   (f"{prefix}_nand2_1", "A")]
    nets[f"{prefix}_tie_1_net"] = [(f"{prefix}_tie_1", "L"), (f"{prefix}_register_0", "SI"),
                                   (f"{prefix}_register_0", "CLK"),
                                   (f"{prefix}_nand2_0", "B"), (f"{prefix}_nand2_1", "B")]


def good_layout():
    """Two groups 50 um apart on a 100 x 20 um die, and four inverters
    between them."""
    components = {}
    nets = {"clk": [("PIN", "clk")]}
    for group, middle in ((0, 20.0), (1, 70.0)):
        add_group(components, nets, group, middle)
    for index, x in enumerate((32.0, 38.0, 52.0, 58.0)):
        components[f"u_logic_{index}"] = ["INVx1_ASAP7_75t_R", x, 10.0]
    return components, nets


# Four 30 um partitions in two columns and two rows on a 200 x 100 um die:
# west band below x 40, east band above x 110, south strip below y 10, spine
# from y 40 to 60, channels from x 70 to 80.
PARTITION = "tiny_partition"
TOP_SETTINGS = dict(SETTINGS, spare_groups="6", spare_reach="200.0", spare_share="1.5",
                    partition_master=PARTITION)


def top_layout():
    """A group in each region and two in the east band, which holds over half
    the logic cells."""
    components = {f"u_part_{column}_{row}": [PARTITION, x, y, "N" if row == 0 else "FS"]
                  for column, x in enumerate((40.0, 80.0)) for row, y in enumerate((10.0, 60.0))}
    nets = {"clk": [("PIN", "clk")]}
    for group, (middle, y) in enumerate(((20.0, 30.0), (60.0, 50.0), (130.0, 30.0), (130.0, 80.0),
                                         (75.0, 30.0), (60.0, 4.0))):
        add_group(components, nets, group, middle, y)
    logic = [(10.0 + 2.0 * index, 20.0) for index in range(6)] + [(150.0, 10.0 + 6.0 * index) for index in range(12)]
    logic += [(50.0, 45.0), (90.0, 45.0), (75.0, 20.0), (90.0, 5.0)]
    for index, (x, y) in enumerate(logic):
        components[f"u_logic_{index}"] = ["INVx1_ASAP7_75t_R", x, y]
    return components, nets


def write_def(path, components, nets, sections=("COMPONENTS", "PINS", "NETS")):
    text = {
        "COMPONENTS": [f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orient[0] if orient else 'N'} ;"
                       for name, (master, x, y, *orient) in components.items()],
        "PINS": ["    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 10000 ) N ;"],
        "NETS": [f"    - {net} " + " ".join(f"( {owner} {pin} )" for owner, pin in connections) + " + USE SIGNAL ;"
                 for net, connections in nets.items()],
    }
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 100000 ) ;"]
    for section in sections:
        lines += [f"{section} {len(text[section])} ;", *text[section], f"END {section}"]
    path.write_text("\n".join(lines + ["END DESIGN"]) + "\n")


def run_check(tmp_path, components, nets, settings=SETTINGS):
    write_lef(tmp_path / "tiny.lef")
    write_def(tmp_path / "tiny.def", components, nets)
    sizes, directions, _ = cf.read_lef([tmp_path / "tiny.lef"])
    cf.failures.clear()
    design = cf.read_def(tmp_path / "tiny.def")
    cf.check_spares(settings, TABLE, design, sizes, directions)
    return list(cf.failures)


def drop(components, nets, name):
    del components[name]
    for net in nets:
        nets[net] = [(owner, pin) for owner, pin in nets[net] if owner != name]


def test_good_layout_passes(tmp_path):
    assert run_check(tmp_path, *good_layout()) == []


def test_missing_cell(tmp_path):
    components, nets = good_layout()
    drop(components, nets, "spare_g01_nand2_1")
    assert any("group 01 holds nand2 [0]" in failure for failure in run_check(tmp_path, components, nets))


def test_wrong_cell(tmp_path):
    components, nets = good_layout()
    components["spare_g00_nand2_0"][0] = "INVx1_ASAP7_75t_R"
    assert any("spare_g00_nand2_0 is INVx1" in failure for failure in run_check(tmp_path, components, nets))


def test_group_out_of_reach(tmp_path):
    components, nets = good_layout()
    for name, place in components.items():
        if name.startswith("spare_g01"):
            place[1] += 25.0
    failures = run_check(tmp_path, components, nets)
    assert any("2 logic cells are beyond 20.0 um" in failure and "u_logic_3" in failure for failure in failures)


def test_output_connected(tmp_path):
    components, nets = good_layout()
    nets["n_spare"] = [("spare_g00_nand2_0", "Y"), ("u_logic_1", "A")]
    failures = run_check(tmp_path, components, nets)
    assert any("output Y of spare spare_g00_nand2_0" in failure for failure in failures)


def test_too_few_groups(tmp_path):
    settings = dict(SETTINGS, spare_groups="3")
    failures = run_check(tmp_path, *good_layout(), settings=settings)
    assert any("2 spare groups are placed" in failure for failure in failures)


def test_too_little_area(tmp_path):
    settings = dict(SETTINGS, spare_share="95")
    assert any("under the 95% of the settings" in failure
               for failure in run_check(tmp_path, *good_layout(), settings=settings))


def test_clock_pin_on_the_clock_before_the_tree(tmp_path):
    components, nets = good_layout()
    nets["spare_g00_tie_1_net"].remove(("spare_g00_register_0", "CLK"))
    nets["clk"].append(("spare_g00_register_0", "CLK"))
    failures = run_check(tmp_path, components, nets)
    assert any("is on clk before the clock tree is built" in failure for failure in failures)


def test_clock_pin_on_a_leaf_once_the_tree_is_built(tmp_path):
    components, nets = good_layout()
    settings = dict(SETTINGS, spare_reach="30.0")
    components["u_flop"] = ["SDFHx1_ASAP7_75t_R", 22.0, 10.0]
    nets["clknet_leaf_0_clk"] = [("PIN", "clk"), ("u_flop", "CLK"), ("spare_g00_register_0", "CLK")]
    nets["spare_g00_tie_1_net"].remove(("spare_g00_register_0", "CLK"))
    assert run_check(tmp_path, components, nets, settings) == []
    components["u_flop"][1] = 40.0
    assert any("whose nearest own register lies" in failure for failure in run_check(tmp_path, components, nets, settings))
    nets["clknet_leaf_0_clk"].remove(("spare_g00_register_0", "CLK"))
    nets["clk"].append(("spare_g00_register_0", "CLK"))
    assert any("is on clk, which is no leaf" in failure for failure in run_check(tmp_path, components, nets, settings))


def test_second_group_out_of_reach(tmp_path):
    components, nets = good_layout()
    components["u_logic_4"] = ["INVx1_ASAP7_75t_R", 5.0, 10.0]
    assert any("u_logic_4 lies" in failure and "from its second spare group" in failure
               for failure in run_check(tmp_path, components, nets))


def test_missing_nets_section(tmp_path):
    write_def(tmp_path / "tiny.def", *good_layout(), sections=("COMPONENTS", "PINS"))
    with pytest.raises(SystemExit, match="no NETS section"):
        cf.read_def(tmp_path / "tiny.def")


def test_regions_of_the_top_pass(tmp_path):
    assert run_check(tmp_path, *top_layout(), settings=TOP_SETTINGS) == []


def test_east_band_short_of_groups(tmp_path):
    components, nets = top_layout()
    for name, place in components.items():
        if name.startswith("spare_g03_"):
            place[1:3] = [place[1] - 70.0, 45.0]
    failures = run_check(tmp_path, components, nets, settings=TOP_SETTINGS)
    assert any(failure.startswith("the east band holds 1 spare groups, 16.7% of the spare area, under half its "
                                  "54.5% of the logic cells (12)") for failure in failures)


def test_regions_without_partitions(tmp_path):
    components, nets = top_layout()
    for name in [name for name in components if name.startswith("u_part_")]:
        del components[name]
    failures = run_check(tmp_path, components, nets, settings=TOP_SETTINGS)
    assert any(f"no {PARTITION} is placed, so the spares' regions are unchecked" in failure for failure in failures)


def write_used(path, rows):
    cells = {kind: cell for kind, cell, _ in TABLE}
    lines = ["group\tkind\tspare\tname\tcell"]
    for spare, name in rows:
        group, kind = spare[:9], spare[10:].rsplit("_", 1)[0]
        lines.append(f"{group}\t{kind}\t{spare}\t{name}\t{cells.get(kind, 'NAND2x1_ASAP7_75t_R')}")
    path.write_text("\n".join(lines) + "\n")


def run_used(tmp_path, components, nets, rows, settings=SETTINGS):
    write_lef(tmp_path / "tiny.lef")
    write_def(tmp_path / "tiny.def", components, nets)
    write_used(tmp_path / "used.tsv", rows)
    sizes, directions, _ = cf.read_lef([tmp_path / "tiny.lef"])
    cf.failures.clear()
    design = cf.read_def(tmp_path / "tiny.def")
    cf.check_spares(settings, TABLE, design, sizes, directions, cf.read_used(tmp_path / "used.tsv"))
    return list(cf.failures)


def rename(components, nets, old, new):
    components[new] = components.pop(old)
    for net in nets:
        nets[net] = [(new if owner == old else owner, pin) for owner, pin in nets[net]]


ECO_SETTINGS = dict(SETTINGS, spare_groups="3")


def eco_layout():
    """A third group between the two, and group 00's register renamed and
    clocked and its first NAND2 driving logic, as an ECO leaves them."""
    components, nets = good_layout()
    add_group(components, nets, 2, 45.0, 14.0)
    rename(components, nets, "spare_g00_register_0", "u_core.flag$_DFF_P_")
    nets["spare_g00_tie_1_net"].remove(("u_core.flag$_DFF_P_", "CLK"))
    nets["clk"].append(("u_core.flag$_DFF_P_", "CLK"))
    nets["n_flag"] = [("u_core.flag$_DFF_P_", "QN"), ("spare_g00_nand2_0", "A")]
    nets["spare_g00_tie_0_net"].remove(("spare_g00_nand2_0", "A"))
    nets["n_eco"] = [("spare_g00_nand2_0", "Y"), ("u_logic_1", "A")]
    return components, nets


ECO_ROWS = [("spare_g00_register_0", "u_core.flag$_DFF_P_"), ("spare_g00_nand2_0", "spare_g00_nand2_0")]


def test_used_spares_pass(tmp_path, capsys):
    assert run_used(tmp_path, *eco_layout(), ECO_ROWS, ECO_SETTINGS) == []
    output = capsys.readouterr().out
    assert "spares used by the ECO: 2 of 15" in output
    assert "spare_g00     2     3  nand2_0 register_0" in output


def test_used_spares_without_record(tmp_path):
    failures = run_check(tmp_path, *eco_layout(), ECO_SETTINGS)
    assert any("group 00 holds register []" in failure for failure in failures)
    assert any("output Y of spare spare_g00_nand2_0" in failure for failure in failures)


def test_used_spare_missing(tmp_path):
    rows = ECO_ROWS + [("spare_g01_nand2_1", "u_core.gone")]
    failures = run_used(tmp_path, *eco_layout(), rows, ECO_SETTINGS)
    assert failures == ["used spare on line 4 (spare_g01 nand2 spare_g01_nand2_1 u_core.gone NAND2x1_ASAP7_75t_R) "
                        "names u_core.gone, which is no component of the DEF"]


def test_used_spare_not_in_table(tmp_path):
    rows = [("spare_g00_register_0", "u_core.flag$_DFF_P_"), ("spare_g00_nand2_2", "spare_g00_nand2_2"),
            ("spare_g00_register_0", "spare_g00_register_0")]
    failures = run_used(tmp_path, *eco_layout(), rows, ECO_SETTINGS)
    assert any("line 3" in failure and "which is no cell of the group table" in failure for failure in failures)
    assert any("line 4" in failure and "spare_g00_register_0, which is no component" in failure
               for failure in failures)


def test_used_up_kind_leaves_the_reach(tmp_path):
    rows = [("spare_g01_nand2_0", "spare_g01_nand2_0"), ("spare_g01_nand2_1", "spare_g01_nand2_1")]
    failures = run_used(tmp_path, *good_layout(), rows)
    assert any(failure.startswith("2 logic cells are beyond 20.0 um of every spare group with a free nand2, "
                                  "the farthest u_logic_3") for failure in failures)
    assert "only group 00 holds a free nand2, so no logic cell has a second group with it" in failures
    assert len(failures) == 2


def test_emptied_group(tmp_path):
    names = [name for name in good_layout()[0] if name.startswith("spare_g01_")]
    failures = run_used(tmp_path, *good_layout(), [(name, name) for name in names])
    assert any("beyond 20.0 um of every spare group with free cells" in failure for failure in failures)
    assert "only group 00 holds free cells, so no logic cell has a second group with it" in failures


def test_every_spare_used(tmp_path):
    names = [name for name in good_layout()[0] if name.startswith("spare_")]
    failures = run_used(tmp_path, *good_layout(), [(name, name) for name in names])
    assert "0 spare groups with free cells and 4 logic cells leave no reach to measure" in failures


def test_unreadable_record(tmp_path):
    with pytest.raises(SystemExit, match="cannot be read"):
        cf.read_used(tmp_path / "absent.tsv")
    (tmp_path / "short.tsv").write_text("group\tkind\tspare\tname\tcell\nspare_g00\tnand2\tspare_g00_nand2_0\n")
    with pytest.raises(SystemExit, match="line 2 of .* does not fill the 5 columns"):
        cf.read_used(tmp_path / "short.tsv")
    (tmp_path / "empty.tsv").write_text("group\tkind\tspare\tname\tcell\n")
    with pytest.raises(SystemExit, match="lists no used spare"):
        cf.read_used(tmp_path / "empty.tsv")
    (tmp_path / "header.tsv").write_text("group\tspare\tname\n")
    with pytest.raises(SystemExit, match="no column kind or cell"):
        cf.read_used(tmp_path / "header.tsv")


def test_used_spare_with_bus_bit(tmp_path):
    components, nets = eco_layout()
    rename(components, nets, "u_core.flag$_DFF_P_", "u_core.word\\[6\\]$_DFF_P_")
    rows = [("spare_g00_register_0", "u_core.word[6]$_DFF_P_"), ("spare_g00_nand2_0", "spare_g00_nand2_0")]
    assert run_used(tmp_path, components, nets, rows, ECO_SETTINGS) == []
