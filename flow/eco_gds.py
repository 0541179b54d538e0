#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_gds.py
# Release Activ fill in a streamed metal-only change
# ----------------------------------------------------------------------------

# The Activ fill is drawn from the cell outlines, which a metal-only change
# keeps, so the release's fill shapes are copied rather than drawn again.

import argparse
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)

parser = argparse.ArgumentParser()
parser.add_argument("--streamed", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

layouts = {}
for name, path in (("streamed", arguments.streamed), ("release", arguments.release)):
    layout = db.Layout()
    layout.read(path)
    if layout.cell(arguments.top) is None:
        sys.exit(f"{path} has no cell {arguments.top}")
    layouts[name] = layout

streamed, release = layouts["streamed"], layouts["release"]
source = release.find_layer(*ACTIV_FILL)
if source is None:
    sys.exit(f"{arguments.release} has no Activ fill on {ACTIV_FILL[0]}/{ACTIV_FILL[1]}")
if streamed.find_layer(*ACTIV_FILL) is not None and not streamed.cell(arguments.top).shapes(streamed.find_layer(*ACTIV_FILL)).is_empty():
    sys.exit(f"{arguments.streamed} holds Activ fill already")

# Both layouts must have the same cells in the same places; vias, which the
# streaming places as cells too, are wiring
def placements(layout):
    top = layout.cell(arguments.top)
    found = ((layout.cell(instance.cell_index).name, str(instance.trans)) for instance in top.each_inst())
    return sorted(item for item in found if not item[0].upper().startswith("VIA"))


if placements(streamed) != placements(release):
    sys.exit("the streamed change and the release place their cells differently")

target = streamed.layer(*ACTIV_FILL)
scale = release.dbu / streamed.dbu
shapes = release.cell(arguments.top).shapes(source)
top = streamed.cell(arguments.top)
for shape in shapes.each():
    top.shapes(target).insert(shape.polygon.transformed(db.ICplxTrans(scale)) if scale != 1 else shape.polygon)

copied = db.Region(top.shapes(target))
original = db.Region(shapes)
if scale != 1:
    original = original.transformed(db.ICplxTrans(scale))
difference = (copied ^ original).count()
streamed.write(arguments.output)
print(f"Activ fill  {copied.count()} shapes from the release, {difference} shapes differ, written {arguments.output}")
if difference:
    sys.exit(1)
