# klayout -zz -r flow/gds_merge.py -rd layout_def=DEF -rd stream=GDS -rd platform=ASAP7_PLATFORM_DIR
import glob
import os
import sys

import pya

# the DEF with the technology's layer map and the vias of the technology LEF
# the cells stay empty until the kit's GDS fills them
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options.dup()
config = options.lefdef_config.dup()
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
config.read_lef_with_def = False
config.produce_blockages = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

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
                 if cell.is_ghost_cell() and cell.name not in drawn and not cell.name.startswith("fakeram"))
if missing:
    print(f"gds_merge: no drawn view for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

layout.write(stream)
print(f"gds_merge: {len(drawn)} cells drawn from the kit, written to {stream}")
