# GDS of rrm from the routed DEF

import os
import sys

import pya

tech_file, def_file, out_file, top_name = (os.environ[key] for key in ("GDS_TECH", "GDS_DEF", "GDS_OUT", "GDS_TOP"))
lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
cell_files = os.environ["GDS_CELLS"].split()
black_boxes = set(os.environ.get("GDS_BLACK_BOXES", "").split())

# Read the DEF with the platform's layer map
# LEF paths must be absolute: relative ones count from the DEF's folder, and the vias are then
# lost with only a warning. Cells come in empty, to be filled from the cell GDS.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
print(f"merge_gds: read {def_file}, {layout.cells()} cells")

# Fill the cells from the platform's GDS
for path in cell_files:
    layout.read(path)
    print(f"merge_gds: read {path}")

# Check that only the black boxes are empty
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: no top cell {top_name}")
used = {layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in black_boxes)
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells have no layout, first {', '.join(empty[:5])}")
print(f"merge_gds: black boxes {', '.join(sorted(used & black_boxes))}")

# Write the top cell and what it calls
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
layout.write(out_file)
print(f"merge_gds: wrote {out_file}")
