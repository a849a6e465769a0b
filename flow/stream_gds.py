import klayout.db as db

# Arguments come as KLayout script variables (-rd NAME=VALUE).
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = [globals()["tech_lef"]] + globals()["lefs"].split(",")
cell_gds = globals()["cell_gds"].split(",")

# READ THE DEF
technology = db.Technology()
technology.load(globals()["layer_map"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 0
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# MERGE THE CELL LAYOUTS
# Each standard cell's LEF view is replaced by its drawn layout. A cell with
# no drawn layout (the SRAM macros) keeps its LEF pins and stays a black box.
drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

used = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
for cell in used:
    if cell.name in drawn:
        cell.clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, merge)

# Cells of the libraries that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(cell.name for cell in used if cell.name not in drawn and not cell.name.startswith("VIA_"))
print("GDS cells without a drawn layout: " + (", ".join(empty) if empty else "none"))
layout.write(out_file)
print("GDS written to " + out_file)
