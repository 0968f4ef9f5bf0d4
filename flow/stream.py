# GDS stream of a routed level

import os
import sys

import pya

design = sys.argv[1]
def_file = sys.argv[2]
gds_file = sys.argv[3]
lef_files = sys.argv[4].split()
cell_gds_files = sys.argv[5].split()
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Read the DEF with absolute LEF paths, since the technology file counts
# relative paths from the DEF's folder and would drop the vias silently
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"stream: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")

# Empty the cells that LEF drew, keeping the vias
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        masters.add(cell.name)
        cell.clear()

# Fill them from the cells' own layouts. Each file overwrites cells of the
# same name, so a level's GDS and the kit's agree on the standard cells.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_gds_files:
    print(f"stream: merging {path}")
    layout.read(path, merge)

# Keep the design's tree alone. Only the placed masters must have a layout,
# because the SRAM's own layout holds some empty cells.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(layout.cell(design))
errors = 0
for cell in output.each_cell():
    if cell.name in masters and cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} faults, no GDS written")

# Draw the top's boundary as its L. The database keeps the bounding
# rectangle as its die, because the placers take no polygon outline.
if design == "pds_top":
    boundary = output.layer(189, 4)
    die = pya.Region(output_top.shapes(boundary)).bbox()
    notch = pya.Box(die.left + die.width() // 2, die.bottom + die.height() // 2, die.right, die.top)
    output_top.shapes(boundary).clear()
    output_top.shapes(boundary).insert(pya.Region(die) - pya.Region(notch))
    print("stream: boundary drawn as the L")

# Write no time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
output.write(gds_file, save)
print(f"stream: wrote {gds_file}, {output.cells()} cells")
