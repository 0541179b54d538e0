# ----------------------------------------------------------------------------
# density_report.py
# Layer densities of a GDS, whole and by window
# ----------------------------------------------------------------------------

# Windows are 800 um squares stepped by 400 um, with a last row and column
# flush with the top and right edges, as the kit's density rules place them

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--window", type=float, default=800.0)
parser.add_argument("--step", type=float, default=400.0)
arguments = parser.parse_args()

LAYERS = {
    "Activ":     [(1, 0), (1, 22)],
    "GatPoly":   [(5, 0), (5, 22)],
    "Metal1":    [(8, 0), (8, 22)],
    "Metal2":    [(10, 0), (10, 22)],
    "Metal3":    [(30, 0), (30, 22)],
    "Metal4":    [(50, 0), (50, 22)],
    "Metal5":    [(67, 0), (67, 22)],
    "TopMetal1": [(126, 0), (126, 22)],
    "TopMetal2": [(134, 0), (134, 22)],
}

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
extent = top.dbbox()
window, step = arguments.window, arguments.step


def starts(low, high):
    if high - low <= window:
        return [low]
    count = int((high - low - window) // step) + 1
    return [low + index * step for index in range(count)] + [high - window]


windows = [db.DBox(x, y, x + window, y + window) & extent
           for x in starts(extent.left, extent.right) for y in starts(extent.bottom, extent.top)]

print(f"{arguments.gds}  {arguments.top}  {extent.width():.2f} x {extent.height():.2f} um, {len(windows)} windows")
print(f"{'layer':<10} {'whole':>7} {'lowest':>7} {'highest':>7}")
for name, sources in LAYERS.items():
    shapes = db.Region()
    for layer, datatype in sources:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    whole = shapes.area() * layout.dbu ** 2 / extent.area()
    shares = [(shapes & db.Region(box.to_itype(layout.dbu))).area() * layout.dbu ** 2 / box.area() for box in windows]
    print(f"{name:<10} {100 * whole:6.2f}% {100 * min(shares):6.2f}% {100 * max(shares):6.2f}%", flush=True)
