import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
DESIGN = "greigite_bdm"
MACROS = ["fakeregfile_32x46", "fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256"]
THRESHOLDS = ["L", "R", "SL"]

in_def, out_gds = sys.argv[1], sys.argv[2]
# The fakeram and fakeregfile macros ship no layout and stay empty cells.
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))

# TECHNOLOGY
# The platform's .lyt maps drawn shapes to datatype 0, pins to 251 and labels
# to 2. Its LEF paths count from the DEF's folder, so every LEF is given with
# its whole path, or the signal vias would be lost with only a warning.
tech = db.Technology()
tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] \
    + [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in THRESHOLDS] \
    + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# DEF
layout = db.Layout()
layout.read(in_def, options)
top_index = layout.cell(DESIGN).cell_index()

# Cells read from LEF hold only their abstract: clear them and take the
# cells' own layout. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in THRESHOLDS:
    layout.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# TOP CELL ONLY
stream = db.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(DESIGN)
top.copy_tree(layout.cell(DESIGN))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != DESIGN and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}")
        errors += 1

stream.write(out_gds)
print(f"stream: {out_gds}, {sum(1 for _ in stream.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
