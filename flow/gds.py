import os
import re
import sys

import pya

kit = os.environ["PLATFORM_DIR"]
def_file = os.environ["FLOW_DEF"]
gds_out = os.environ["FLOW_GDS"]
extra_lefs = os.environ.get("FLOW_GDS_LEFS", "").split()
extra_gds = os.environ.get("FLOW_GDS_LAYOUTS", "").split()

# layer map and reader settings of the kit, with every LEF and layout named by full path,
# because the technology file would look for its LEFs beside the DEF
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.join(kit, "lef", "asap7_tech_1x_201209.lef"),
    *[os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")],
    os.path.join(kit, "lef", "fakeram7_256x32.lef"),
    *[os.path.abspath(lef) for lef in extra_lefs],
]
config.read_lef_with_def = False
config.macro_layout_files = [
    *[os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")],
    *[os.path.abspath(layout) for layout in extra_gds],
]
# cells come from the layouts, not from their LEF abstracts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# a block's layout brings its own copy of each cell, which the reader renames (NAME$1):
# its instances go back to the kit's cell and the copy is dropped
placed = sum(cell.child_instances() for cell in layout.each_cell())
for cell in list(layout.each_cell()):
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match or not layout.has_cell(match.group(1)):
        continue
    original = layout.cell(match.group(1))
    if cell.bbox() != original.bbox():
        print(f"cell {cell.name} differs from {original.name}")
        sys.exit(1)
    for parent in list(cell.each_parent_inst()):
        parent.child_inst().cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())
kept = sum(cell.child_instances() for cell in layout.each_cell())
if kept != placed:
    print(f"{placed - kept} instances lost while folding the copies")
    sys.exit(1)

# every placed cell needs a layout, except the SRAM model, which has none
empty = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != top.cell_index() and not re.match(r"fakeram", cell.name)
)
if empty:
    print(f"cells without layout: {' '.join(empty[:20])}")
    sys.exit(1)

print(f"top cell {top.name}, {layout.cells()} cells, {sum(1 for _ in top.each_inst())} instances")

# no time stamps, so that an unchanged layout streams to the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
