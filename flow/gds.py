# klayout -zz -r flow/gds.py -rd tech=LYT -rd lefs="A.lef B.lef" -rd layout_def=D.def -rd gds="C.gds ..."
#   -rd black_boxes="MACRO ..." -rd out=O.gds
import os

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# the reader takes relative LEF paths from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# cell layouts replace the abstracts that the DEF reader drew from the LEF
library = pya.Layout()
for path in gds.split():
    library.read(path)
by_name = {cell.name: cell for cell in library.each_cell()}
missing = []
for cell in list(layout.each_cell()):
    # the DEF reader draws vias as cells of their own, named VIA_*
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = by_name.get(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# The kit has no layout for its SRAM macros. Each stays an empty cell of its own name, so that the
# integrator's memory layout takes its place and no LEF pin or obstruction is streamed as metal.
expected = set(black_boxes.split())
unexpected = sorted(set(missing) - expected)
if unexpected:
    raise SystemExit(f"no layout for {len(unexpected)} cells, such as {unexpected[:5]}")
for name in missing:
    layout.cell(name).clear()
print(f"empty cells for macros without a layout: {' '.join(sorted(missing)) or 'none'}")
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print(f"wrote {out}")
