# ----------------------------------------------------------------------------
# check_fill_seams.py
# Filler space between a level's own fill and the fill of its hardened blocks
# ----------------------------------------------------------------------------

# Sign-off's DRC at the top reads each signed-off tile as a black box, which
# keeps the tile's drawn metal but not its fill, so that the kit's filler
# space rules are never judged between the top's fill and a tile's. This
# check judges exactly that pair in the merged GDS: for each filler layer of
# the kit's full rule deck, the space between the fill drawn in the level's
# own cell and the fill inside each block instance, near the block's
# outline, at the deck's own filler space. Touching or overlapping fill of
# the two counts as a violation too. Every layer that the fill stage draws
# must hold fill on both sides, or the check cannot judge it and fails.

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True, help="cell name of the hardened block")
parser.add_argument("--drawn", nargs="+", required=True, help="filler layers that both levels draw")
parser.add_argument("--band", type=float, default=10.0, help="um on each side of a block's outline")
arguments = parser.parse_args()

deck_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                         "rule_decks", "sg13g2_maximal.drc")
deck = open(deck_path).read()
layers = {name: (int(number), int(datatype))
          for name, number, datatype in re.findall(r'^(\w+)_filler = source\.polygons\("(\d+)/(\d+)"\)', deck, re.M)}
spaces = {name: float(value) for name, value in re.findall(r"\b(\w+)_filler\.ext_space\(([0-9.]+)\.um\)", deck)}
if not layers or set(layers) != set(spaces):
    sys.exit(f"FAIL  the kit's full rule deck gives filler layers {sorted(layers)} and spaces {sorted(spaces)}")
unknown = set(arguments.drawn) - set(layers)
if unknown:
    sys.exit(f"FAIL  no filler layer {' '.join(sorted(unknown))} in the kit's full rule deck")

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
block = layout.cell(arguments.block)
if top is None or block is None:
    sys.exit(f"FAIL  {arguments.gds} lacks the cell {arguments.top if top is None else arguments.block}")
instances = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
if not instances:
    sys.exit(f"FAIL  {arguments.top} places no {arguments.block}")

# A band on both sides of each block outline, where the two levels' fill meet
dbu = layout.dbu
band = db.Region()
for instance in instances:
    outline = instance.bbox()
    ring = db.Region(outline.enlarged(round(arguments.band / dbu), round(arguments.band / dbu)))
    ring -= db.Region(outline.enlarged(-round(arguments.band / dbu), -round(arguments.band / dbu)))
    band += ring

failed = 0
print(f"Fill seams of {arguments.top} around {len(instances)} {arguments.block} instances, "
      f"{arguments.band:g} um on each side of their outlines")
print(f"{'Layer':<10} {'space':>6} {'own':>8} {'block':>8} {'near':>7} {'pairs':>6}  verdict")
for name, (number, datatype) in sorted(layers.items(), key=lambda item: item[1]):
    index = layout.find_layer(number, datatype)
    own = db.Region() if index is None else db.Region(top.shapes(index))
    inside = db.Region()
    if index is not None:
        shapes = db.Region(block.begin_shapes_rec(index))
        for instance in instances:
            inside += shapes.transformed(instance.cplx_trans)
    own_near, inside_near = own.interacting(band), inside.interacting(band)
    space = round(spaces[name] / dbu)
    pairs = own_near.separation_check(inside_near, space)
    touching = own_near.interacting(inside_near)
    count = pairs.count() + touching.count()
    if name in arguments.drawn and (own.is_empty() or inside.is_empty()):
        verdict = "FAIL  no fill at " + ("both levels" if own.is_empty() and inside.is_empty()
                                         else "the level" if own.is_empty() else "the block")
        failed += 1
    elif own.is_empty() and inside.is_empty():
        verdict = "not drawn at either level"
    elif count:
        verdict = "FAIL"
        failed += 1
    else:
        verdict = "pass"
    print(f"{name:<10} {spaces[name]:6.2f} {own.count():8d} {inside.count():8d} "
          f"{own_near.count() + inside_near.count():7d} {count:6d}  {verdict}")
    for pair in list(pairs.each())[:3]:
        box = pair.bbox()
        print(f"           at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um, "
              f"{pair.distance() * dbu:.3f} um apart")
    for polygon in list(touching.each())[:3]:
        box = polygon.bbox()
        print(f"           touching at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um")

if failed:
    print(f"Fill seam check FAILED on {failed} layers")
    sys.exit(1)
print("Fill seam check passed")
