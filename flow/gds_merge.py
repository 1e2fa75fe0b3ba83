# klayout -zz -r flow/gds_merge.py -rd layout_def=DEF -rd stream=GDS -rd platform=ASAP7_PLATFORM_DIR
import glob
import os
import sys

import pya

# the DEF with the technology's layer map, the vias of the technology LEF, and the cell and macro LEFs,
# whose sizes place flipped and rotated instances; the cells are emptied and the kit's GDS fills them
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options.dup()
config = options.lefdef_config.dup()
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] \
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")] \
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_64x28")]
config.read_lef_with_def = False
config.produce_blockages = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
for cell in layout.each_cell():
    if "_ASAP7_75t_" in cell.name or cell.name.startswith("fakeram"):
        cell.clear()

# cell views from the kit's GDS
drawn = set()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" in path:
        continue
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        print(f"gds_merge: {path} has a database unit of {library.dbu}, the layout {layout.dbu}")
        sys.exit(1)
    for cell in library.each_cell():
        if not layout.has_cell(cell.name) or cell.name == top.name:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)

# the SRAMs have no drawn view in the kit and stay empty
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_empty() and cell.name not in drawn and not cell.name.startswith("fakeram")
                 and cell.cell_index() != top.cell_index())
if missing:
    print(f"gds_merge: no drawn view for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

layout.write(stream)
print(f"gds_merge: {len(drawn)} cells drawn from the kit, written to {stream}")
