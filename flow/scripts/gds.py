# GDS merge
import re
import sys

import pya

top_name = design
lef_files = lefs.split()
gds_files = gds_inputs.split()
allow_empty = re.compile(r"fakeram.*")

# Read the routed DEF with the kit's layer map and absolute LEF paths
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Drop the LEF outlines so that the cells' own layout replaces them
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell and block layouts
for gds_file in gds_files:
    print(f"gds: merging {gds_file}")
    layout.read(gds_file)

# Keep the top's tree only
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(layout.cell(top_name))

# Fail on a cell that has no layout, except the SRAM stand-ins
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
final.write(gds_file_out, save_options)
print(f"gds: wrote {gds_file_out}")
