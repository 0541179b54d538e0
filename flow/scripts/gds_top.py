# ----------------------------------------------------------------------------
# gds_top.py
# Routed top merged with cell, macro and tile layouts
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech-dir", required=True)
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "LEF", "GDS"))
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# ============================================================================
# Technology
# ============================================================================

# The LEF files are given with absolute paths: the .lyt's own LEF paths count
# from the DEF's folder, and a DEF read from elsewhere then loses its vias
# with only a warning.
os.makedirs(arguments.tech_dir, exist_ok=True)
for name in ("sg13g2.lyt", "sg13g2.lyp", "sg13g2.map"):
    shutil.copy(os.path.join(platform, name), arguments.tech_dir)

technology = db.Technology()
technology.load(os.path.join(arguments.tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(os.path.join(arguments.tech_dir, "sg13g2.map"))
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef") for macro in arguments.macros] \
  + [os.path.abspath(lef) for name, lef, gds in arguments.block]

cell_layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
               [os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in arguments.macros]

# ============================================================================
# Routed design
# ============================================================================

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

# The LEF abstracts give way to the real layouts; the vias stay
# The DEF's fill is read into a cell of its own, which is drawn into the top
# cell itself, where sign-off looks for fill
fill_cell = f"{arguments.top}_DEF_FILL"
masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and cell.name != fill_cell:
        cell.clear()
        masters.append(cell.name)

for path in cell_layouts:
    layout.read(path)

# A block's layout holds the kit's cells as well; its copies replace the
# cells read before, which are the same
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name, lef, gds in arguments.block:
    layout.read(gds, block_options)
    if layout.cell(name) is None or layout.cell(name).is_empty():
        sys.exit(f"{gds} has no layout of {name}")

# ============================================================================
# Pins
# ============================================================================

# Every top pin shape on a pin datatype is drawn on the metal's drawing
# datatype too, so that a wire of the level above that ends on the pin
# reaches metal
pin_datatype = 2
drawing_datatype = 0
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = layout.layer(info.layer, drawing_datatype)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)

# ============================================================================
# Output
# ============================================================================

fills = 0
for instance in list(top.each_inst()):
    if instance.cell.name == fill_cell:
        fills += sum(instance.cell.shapes(index).size() for index in layout.layer_indexes())
        instance.flatten()

output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(arguments.top)
output_top.copy_tree(top)

empty = [name for name in masters if output.cell(name) is not None and output.cell(name).is_empty()]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

output.write(arguments.output)
print(f"Cells {output.cells()}  pin shapes drawn {copied}  fill shapes {fills}  written {arguments.output}")
