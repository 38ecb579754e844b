# ==============================================================================
# stream_gds.py  DEF to GDS with the cells' own layouts
# ==============================================================================

# Run as: klayout -zz -r stream_gds.py -rd design=NAME -rd def=FILE -rd out=FILE
#         -rd tech=LYT -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd empty=REGEX

import re
import sys

import pya

design = globals()["design"]
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
tech_file = globals()["tech"]
allowed_empty = re.compile(globals().get("empty", "^$"))

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------

# LEF paths are given in full, because the technology file names them
# relative to the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

macros = set()
for lef in lef_files:
    with open(lef) as text:
        for line in text:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macros.add(found.group(1))

# ------------------------------------------------------------------------------
# Cells from their own GDS
# ------------------------------------------------------------------------------

# The abstracts that the DEF reader drew are cleared and marked as ghosts, so
# that each is filled once from the first GDS that holds it. Later files skip
# cells that are already there, which keeps a block's copies of the standard
# cells from doubling their shapes.
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files:
    layout.read(gds, merge)

top = layout.cell(design)
if top is None:
    sys.exit(f"{design} is not in {def_file}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in macros and cell.is_empty() and not allowed_empty.search(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("no layout for " + " ".join(sorted(missing)))

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

layout.write(out_file)
print(f"Wrote {out_file}: {len(list(top.called_cells()))} cells under {design}")
