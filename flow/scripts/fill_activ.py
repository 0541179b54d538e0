# ----------------------------------------------------------------------------
# fill_activ.py
# Activ fill in the streamed layout
# ----------------------------------------------------------------------------

# The router's fill command knows only the technology LEF's layers, which
# hold no Activ, so Activ fill is drawn here, into the top cell itself.

import argparse
import json
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--rules", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--block-space", type=float, default=0.5)
parser.add_argument("--edge-space", type=float, default=1.0)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

start = time.time()
rules = json.load(open(arguments.rules))
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.gds} has no cell {arguments.top}")


def units(value):
    return int(round(value / layout.dbu))


# ============================================================================
# Shapes that fill keeps off
# ============================================================================

# Hardened blocks fill themselves: their shapes are not read, and their
# outlines are kept clear
blocks = [layout.cell(name).cell_index() for name in arguments.blocks if layout.cell(name) is not None]
if len(blocks) != len(arguments.blocks):
    sys.exit(f"{arguments.gds} lacks a block of {' '.join(arguments.blocks)}")


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(blocks)
    return db.Region(shapes)


# Every cell outline but those of the kit's fill cells, whose own diffusion
# and poly count below like any other
outlines = db.Region()
block_outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("sg13g2_fill_"):
        continue
    if instance.cell.cell_index() in blocks:
        block_outlines.insert(instance.bbox())
    else:
        outlines.insert(instance.bbox())


def band(shapes, distance):
    return shapes.sized(units(distance)) - shapes.sized(-units(distance))


activ = region(1, 0)
forbidden = activ.sized(units(rules["space_to_activ"]))
forbidden += (region(5, 0) + region(6, 0)).sized(units(rules["space_to_poly_and_contact"]))
forbidden += band(region(31, 0), rules["space_to_wells"]) + band(region(32, 0), rules["space_to_wells"])
forbidden += region(26, 0).sized(units(rules["space_to_trans"]))
# Under a PWell block the fill would need its own implant blocks
forbidden += region(46, 21).sized(units(rules["space_to_wells"]))
forbidden += region(1, 23)
forbidden += outlines.sized(units(rules["space_to_activ"]))
forbidden += block_outlines.sized(units(arguments.block_space))

die = db.Region(top.bbox())
free = (die.sized(-units(arguments.edge_space)) - forbidden).merged()
free_share = free.area() / die.area()

# ============================================================================
# Fill
# ============================================================================

# Largest squares first; each smaller size fills what the larger left, at
# the filler space from the squares placed before it
space = rules["space_to_fill"]
fill_layer = layout.layer(1, 22)
for size in rules["sizes"]:
    pattern = layout.create_cell(f"activ_fill_{size:g}")
    pattern.shapes(fill_layer).insert(db.Box(0, 0, units(size), units(size)))
    left = db.Region()
    step = units(size + space)
    top.fill_region(free, pattern.cell_index(), db.Box(0, 0, step, step), db.Point(0, 0), left,
                    db.Vector(), None, db.Box())
    for instance in list(top.each_inst()):
        if instance.cell.cell_index() == pattern.cell_index():
            instance.flatten()
    layout.delete_cell(pattern.cell_index())
    free = left - db.Region(top.shapes(fill_layer)).sized(units(space))

filled = db.Region(top.shapes(fill_layer)).merged()
layout.write(arguments.output)
print(f"Activ fill  free {100 * free_share:.2f}% of the die, filled {100 * filled.area() / die.area():.2f}%, "
      f"{filled.count()} shapes, {time.time() - start:.0f} s, written {arguments.output}")
