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
