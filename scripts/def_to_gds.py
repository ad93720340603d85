# klayout -zz -r scripts/def_to_gds.py -rd design=D.def -rd stream=G.gds -rd lefs="A B" -rd cells="X Y" -rd empty=REGEX
# Cells named like the empty pattern have no layout and stay empty, as black
# boxes.
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
placed = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}

# A cell read again replaces the empty one that the DEF placed, so a block's
# GDS brings its own cells in without doubling the kit's.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, merge)

allowed_empty = re.compile(empty) if empty else None
missing = []
for cell in layout.each_cell():
    if cell.name not in placed:
        continue
    if allowed_empty and allowed_empty.fullmatch(cell.name):
        cell.clear()
    elif cell.is_empty():
        missing.append(cell.name)
if missing:
    raise RuntimeError("no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))

# keep only what the design instantiates
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# Without time stamps the stream repeats byte for byte from the same DEF, so
# the stages after it redo only when the layout itself changes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(stream, save)
print("wrote %s: %d cells under %s" % (stream, len(top.called_cells()), top.name))
