# ----------------------------------------------------------------------
# gds.py
# GDS stream of the final DEF with the kit's cell layouts
# ----------------------------------------------------------------------
# Run as: klayout -zz -r flow/common/gds.py -rd def_file=FILE -rd top=NAME
#   -rd technology=LYT -rd lefs="LEF ..." -rd layouts="GDS ..." -rd gds=FILE
import klayout.db as db

# ----------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------
kit = db.Technology()
kit.load(technology)
options = kit.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    raise RuntimeError("no cell %s in %s" % (top, def_file))

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------
# The DEF reader draws each cell from its LEF abstract. Those cells are
# emptied and the kit's layouts (and those of hardened blocks) read over
# them by name, so every instance keeps its place and refers to the real
# cell.
kit_cells = set()
for file_name in layouts.split():
    library = db.Layout()
    library.read(file_name)
    kit_cells.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and cell.name in kit_cells:
        cell.clear()
# A hardened block's layout holds the kit's cells too: each file's cells
# replace those of the same name, rather than adding their shapes twice.
read_options = db.LoadLayoutOptions()
read_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for file_name in layouts.split():
    layout.read(file_name, read_options)

# ----------------------------------------------------------------------
# Design tree only
# ----------------------------------------------------------------------
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(design)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("ERROR: cell %s is not placed in %s" % (cell.name, top))
        errors += 1
if errors:
    raise RuntimeError("%d cells without layout or parent" % errors)

# The output may carry a temporary suffix, so the format is named.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
stream.write(gds, save_options)
print("wrote %s: %d cells under %s" % (gds, stream.cells() - 1, top))
