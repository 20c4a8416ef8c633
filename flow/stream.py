# The final DEF merged with the layouts of its cells into one GDS, in the
# platform's layer map. Cells whose name matches `empty` may have no layout.
import re
import pya

lef_files = lefs.split()
cell_files = cells.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The DEF reader makes a cell for every master from its LEF abstract.
# Those are emptied, and the cell libraries' own layouts take their place.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty)
missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name)]
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
if missing or orphans:
    raise SystemExit(f"stream: cells without a layout {missing}, cells outside the top {orphans}")
merged.write(out)
print(f"stream: {out} with {merged.cells()} cells")
