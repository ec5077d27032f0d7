import os
import re
import sys

import klayout.db as db

tech_file = os.environ["STREAM_TECH"]
lefs = os.environ["STREAM_LEFS"].split()
cell_gds = os.environ["STREAM_CELL_GDS"].split()
block_gds = os.environ.get("STREAM_BLOCK_GDS", "").split()
def_file = os.environ["STREAM_DEF"]
design = os.environ["STREAM_DESIGN"]
out_file = os.environ["STREAM_OUT"]
black_boxes = re.compile(os.environ.get("STREAM_BLACK_BOXES", "^$"))

# The technology's LEF paths count from the DEF's folder, so the LEFs are given here with whole paths. The
# layer map is the platform's. Placement blockages are no mask layer and stay out.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells from the DEF are emptied and take their drawn layout from the kit, vias stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A hardened block's GDS fills the cell of its name. Its kit cells are emptied, since the kit's layout follows,
# and its own vias and other cells take the block's name as a prefix, because the top's vias of the same name
# can differ.
kit = db.Layout()
for path in cell_gds:
    kit.read(path)
kit_cells = {cell.name for cell in kit.each_cell()}
for path in block_gds:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    if block.dbu != layout.dbu:
        sys.exit(f"{path}: database unit {block.dbu} differs from the DEF's {layout.dbu}")
    if layout.cell(block_top.name) is None:
        sys.exit(f"{path}: the layout has no instance of {block_top.name}")
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in kit_cells or black_boxes.search(cell.name):
            cell.clear()
        else:
            cell.name = f"{block_top.name}_{cell.name}"
    staged = f"{out_file}.{block_top.name}.gds"
    block.write(staged)
    layout.read(staged)
    os.remove(staged)
    print(f"merged {path} into {block_top.name}")

for path in cell_gds:
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

faults = 0
for cell in stream.each_cell():
    if cell.is_empty() and not black_boxes.search(cell.name):
        print(f"cell {cell.name} has no layout")
        faults += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(1)

save = db.SaveLayoutOptions()
save.format = "GDS2"
stream.write(out_file, save)
print(f"wrote {out_file}: {sum(1 for _ in stream.each_cell())} cells")
