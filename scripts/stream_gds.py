# ============================================================================
# stream_gds.py : routed DEF to GDS with the kit's cell layouts
# ============================================================================

import os
import sys

import pya

def fail(message):
    sys.stderr.write(f"stream_gds: {message}\n")
    sys.exit(1)


lefs = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
top_name = os.environ["GDS_TOP"]

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
cell_layouts = []
for path in cell_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# ----------------------------------------------------------------------------
# DEF with the layer map
# ----------------------------------------------------------------------------

# LEF paths are absolute, since relative ones would be taken from the DEF's
# folder and the vias would be lost with a warning only. Every placed cell
# is taken from the kit's GDS and never drawn from its LEF abstract. Pin
# shapes go to the map's pin datatype (2) and also to the drawing datatype,
# and port names to the text datatype (25).
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["GDS_MAP"]
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

design = pya.Layout()
design.read(os.environ["GDS_DEF"], options)
top = design.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in the DEF")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A placed cell that found no layout would stream as an empty cell. Cells
# further down may be empty in the kit itself, as some SRAM leaf cells are.
empty = sorted(
    design.cell(index).name
    for index in top.each_child_cell()
    if design.cell(index).is_empty() and design.cell(index).child_cells() == 0
)
if empty:
    fail(f"placed cells without layout: {', '.join(empty)}")

# Routing vias come as via cells under the top. Without them the LEFs were
# not found, and the GDS would not match the database.
vias = sum(1 for instance in top.each_inst() if instance.cell.name.lower().startswith("via"))
if vias == 0:
    fail("the top cell holds no routing vias")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
top_layout = pya.Layout()
top_layout.dbu = design.dbu
top_copy = top_layout.create_cell(top_name)
top_copy.copy_tree(top)
top_layout.write(os.environ["GDS_OUT"])

print(f"stream_gds: {top_name} with {len(list(top_layout.each_cell())) - 1} cells, "
      f"{vias} routing vias in the top cell")
print(f"stream_gds: wrote {os.environ['GDS_OUT']}")
