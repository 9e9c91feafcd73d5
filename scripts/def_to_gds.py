import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
definition = os.environ["DEF"]
output = os.environ["OUTPUT"]
abstract = re.compile(os.environ.get("ABSTRACT_CELLS", "^$"))

# The layer map and LEF options come from the platform's technology, with the
# LEF files named in full: the technology's own LEF paths count from the
# DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(definition, options)
design = layout.top_cell()

# Cells drawn from LEF are emptied and take their shapes from the cell GDS
# files. Vias made from the DEF keep theirs.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_FILES"].split():
    layout.read(path)

# A hardened block's GDS brings its own copies of the cells and vias, which
# are the same as those of the level above wherever the names agree. Its top
# cell is copied into the emptied cell of that name, each instance in it goes
# to the level's cell of the same name, and only new cells are copied whole.
for path in os.environ.get("BLOCK_GDS_FILES", "").split():
    source = pya.Layout()
    source.read(path)
    if source.dbu != layout.dbu:
        print(f"error: {path} has a database unit of {source.dbu}, the design {layout.dbu}")
        sys.exit(1)
    block = source.top_cell()
    target = layout.cell(block.name)
    if target is None:
        print(f"error: {block.name} from {path} is placed nowhere in {design.name}")
        sys.exit(1)
    for index in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(index))).insert(block.shapes(index))
    mapped = {}
    for child in block.each_child_cell():
        cell = source.cell(child)
        existing = layout.cell(cell.name)
        if existing is None:
            existing = layout.create_cell(cell.name)
            existing.copy_tree(cell)
        mapped[child] = existing.cell_index()
    for instance in block.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[instance.cell_index]
        target.insert(array)
    print(f"{block.name}: {block.child_cells()} cells and {block.child_instances()} instances from {path}")

# only the design's own tree goes out, each cell as an instance
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design.name)
top.copy_tree(design)

failures = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if abstract.match(cell.name):
            print(f"{cell.name}: no layout, kept as an empty cell")
        else:
            print(f"error: {cell.name} has no layout in the cell GDS files")
            failures += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere in {design.name}")
        failures += 1

if failures:
    sys.exit(1)
stream.write(output)

# The writer puts the time into each library and structure header, whatever
# its options say. Those fields are cleared, so that the same layout gives the
# same file, and a sign-off run of a block still names its GDS after a rebuild.
data = bytearray(open(output, "rb").read())
at = 0
while at + 4 <= len(data):
    length = int.from_bytes(data[at:at + 2], "big")
    if length < 4:
        break
    if data[at + 2] in (0x01, 0x05) and data[at + 3] == 0x02:
        data[at + 4:at + length] = bytes(length - 4)
    at += length
open(output, "wb").write(data)
print(f"wrote {output}: {sum(1 for _ in stream.each_cell())} cells")
