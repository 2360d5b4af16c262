# Stream a routed DEF to GDS

import re
import sys

import pya

design = globals()["design"]
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = globals()["lefs"].split()
options.lefdef_config.read_lef_with_def = False

# Read the DEF with the abstracts of every cell it places
print(f"merge_gds: reading {globals()['def']}")
main = pya.Layout()
main.read(globals()["def"], options)
top_index = main.cell(design).cell_index()

# Empty the abstract cells, keeping the vias, so the real layouts take their place
for cell in main.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in globals()["gds"].split():
    print(f"merge_gds: merging {path}")
    main.read(path)

# Copy the design's tree alone into the output
result = pya.Layout()
result.dbu = main.dbu
result.create_cell(design).copy_tree(main.cell(design))

# Fail on a cell without layout, except the macros that ship none
allowed = re.compile(globals()["allow_empty"])
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
result.write(globals()["out"])
print(f"merge_gds: wrote {globals()['out']} with {errors} errors")
sys.exit(1 if errors else 0)
