# klayout -zz -r flow/gds.py -rd tech=LYT -rd lefs="A.lef B.lef" -rd layout_def=D.def -rd gds="C.gds ..." -rd out=O.gds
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

print(f"cells without a layout: {' '.join(sorted(missing)) or 'none'}")
allowed = [name for name in missing if not name.startswith("fakeram")]
if allowed:
    raise SystemExit(f"no layout for {len(allowed)} cells, such as {allowed[:5]}")
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print(f"wrote {out}")
