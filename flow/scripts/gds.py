# GDS merge
import os
import re
import sys

import pya

top_name = design
# KLayout resolves a relative LEF path from the DEF's folder and, where it
# finds no file, places a dummy macro with no size, so that a mirrored block
# lands outside the die. The paths are made absolute and must exist.
lef_files = [os.path.abspath(name) for name in lefs.split()]
missing = [name for name in lef_files if not os.path.isfile(name)]
if missing:
    sys.exit(f"gds: error: LEF files not found: {' '.join(missing)}")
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

# Every instance must lie inside the die area that the DEF gives
with open(def_file) as handle:
    def_text = handle.read()
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text, re.M)
match = units and re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text, re.M)
if not match:
    print("gds: error: no UNITS or DIEAREA in the DEF")
    errors += 1
else:
    def_units = float(units.group(1))
    die = pya.DBox(*(int(value) / def_units for value in match.groups()))
    outside = 0
    for instance in final_top.each_inst():
        box = instance.dbbox()
        if not box.empty() and not (die.contains(box.p1) and die.contains(box.p2)):
            if outside < 10:
                print(f"gds: error: {final.cell(instance.cell_index).name} at {instance.dtrans} reaches outside the die {die}")
            outside += 1
    if outside:
        print(f"gds: error: {outside} instances outside the die")
        errors += 1
if errors:
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
final.write(gds_file_out, save_options)
print(f"gds: wrote {gds_file_out}")
