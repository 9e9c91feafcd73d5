"""Compares two GDS files of one design mask by mask where their top cells'
via placements differ.

usage: gds_mask_xor.py BASE ECO --top CELL --layer NAME=L/D ... [--same NAME ...]
                       [--margin UM]

A via cell placed in only one file carries its metal enclosures with it, so a
changed placement may or may not change a metal mask: an enclosure that lies
inside metal that both files hold leaves that mask as it was. For each
placement of a via cell that only one file holds, the script flattens every
named layer of both files in a window round it and reports, by layer, the
area of their difference (XOR). It fails (exit 1) when a layer named by
--same differs, and when a file, the top cell or a layer cannot be read or no
via placement differs. Its last line, as the layer check reads it, is GDS
LAYERS PASS or GDS LAYERS FAIL.
"""
import argparse
import sys

import klayout.db as kdb


def fail(message):
    print(f"gds_mask_xor: {message}")
    print("GDS LAYERS FAIL")
    sys.exit(1)


def via_placements(layout, top):
    """(cell name, transformation) -> bounding box of each via cell placed in the top cell"""
    found = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.upper().startswith("VIA"):
            found[(name, str(inst.cplx_trans), inst.size())] = inst.bbox()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", action="append", required=True, metavar="NAME=L/D")
    parser.add_argument("--same", nargs="+", default=[], metavar="NAME")
    parser.add_argument("--margin", type=float, default=0.1, help="window margin in um")
    args = parser.parse_args()

    layers = {}
    for item in args.layer:
        name, _, spec = item.partition("=")
        number, _, datatype = spec.partition("/")
        if not name or not number.isdigit() or not (datatype or "0").isdigit():
            fail(f"cannot read --layer {item}")
        layers[name] = (int(number), int(datatype or 0))
    unknown = [name for name in args.same if name not in layers]
    if unknown:
        fail(f"--same names layers without --layer: {' '.join(unknown)}")

    files = []
    paths = (args.base, args.eco)
    for path in paths:
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        top = layout.cell(args.top)
        if top is None:
            fail(f"{path} has no cell {args.top}")
        files.append((layout, top))
    if abs(files[0][0].dbu - files[1][0].dbu) > 1e-12:
        fail("the files have different database units")
    dbu = files[0][0].dbu

    base, eco = (via_placements(layout, top) for layout, top in files)
    changed = [box for key, box in base.items() if key not in eco]
    changed += [box for key, box in eco.items() if key not in base]
    if not changed:
        fail("no via placement differs, so there is nothing to compare")
    margin = int(round(args.margin / dbu))
    windows = kdb.Region([box.enlarged(margin, margin) for box in changed]).merged()

    differ = []
    for name, (number, datatype) in layers.items():
        regions = []
        for (layout, top), layout_path in zip(files, paths):
            index = layout.find_layer(number, datatype)
            if index is None:
                fail(f"{name} ({number}/{datatype}) is not in the layer table of {layout_path}")
            region = kdb.Region()
            for window in windows.each():
                region += kdb.Region(kdb.RecursiveShapeIterator(layout, top, index, window.bbox())) & kdb.Region(window)
            regions.append(region.merged())
        area = (regions[0] ^ regions[1]).area() * dbu * dbu
        print(f"{name}: {area:.6f} um2 differ, in {windows.count()} windows round {len(changed)} via placements "
              f"that one file alone holds")
        if name in args.same and area > 0:
            differ.append(name)

    if differ:
        print(f"gds_mask_xor: FAIL, {' '.join(differ)} differ")
        print("GDS LAYERS FAIL")
        return 1
    print(f"gds_mask_xor: PASS, {' '.join(args.same) or 'no layer'} required to be the same")
    print("GDS LAYERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
