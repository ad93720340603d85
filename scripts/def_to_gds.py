# klayout -zz -r scripts/def_to_gds.py -rd design=D.def -rd stream=G.gds -rd lefs="A B" -rd cells="X Y" -rd empty=REGEX
# Streams a routed DEF and puts in the layouts of its cells. Cells whose name
# matches the empty pattern have no layout and stay as empty black boxes.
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

library = pya.Layout()
for path in cells.split():
    library.read(path)

allowed_empty = re.compile(empty) if empty else None
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    name = cell.name
    source = library.cell(name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif allowed_empty and allowed_empty.fullmatch(name):
        cell.clear()
    elif cell.is_empty():
        missing.append(name)

if missing:
    raise RuntimeError("no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))
layout.write(stream)
print("wrote %s: %d cells" % (stream, layout.cells()))
