# klayout -b -r flow/gds.py -rd design=NAME -rd tech=TECH.lef -rd layer_map=MAP -rd lefs="..." -rd def_file=DEF
#   -rd sources="GDS ..." -rd target=GDS
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [tech] + lefs.split()
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False
# every macro and cell of the DEF becomes an empty ghost cell, filled from the sources below
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The kit's SRAM views reuse the names of their inner cells with other contents, so a cell that
# an earlier source has already defined is read under a new name. Only the ghost cells of the DEF
# are filled in place.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.RenameCell
for source in sources.split():
    layout.read(source, merge)

empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
if empty:
    raise RuntimeError("no layout for " + " ".join(empty))
orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for name in orphans:
    layout.delete_cell_rec(layout.cell(name).cell_index())

# without the library's dates, so that the same database gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(target, save)
print("%s: %d cells" % (target, len(list(top.called_cells())) + 1))
