# ----------------------------------------------------------------------------
# check_layout.py
# Holds a routed level to its layout targets
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

# The outline was sized for 52% from an estimate of what the tree and repair
# add, so a routed tile more than a point away calls for a new outline
UTILIZATION           = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO          = 1.5
ASPECT_TOLERANCE      = 0.01
FILL                  = ("sg13g2_fill", "sg13g2_decap")

TILE_CHANNEL_MAX      = 40.0

# Each level's share of the 3% static drop
IR_SHARE_PCT          = 1.5

# Highest signal layer, highest supply layer and the layer of the feed points
LAYERS = {
    "ofe_tile":    ("Metal5", "TopMetal1", "TopMetal1"),
    "yacuiba_ofe": ("TopMetal1", "TopMetal2", "TopMetal2"),
}

# Items of the floorplan check that the routed layout must keep
FLOORPLAN_ITEMS = ("south pin", "clock pin", "west pin", "east pin", "tile u_tile")


# Passes on only the floorplan check's items of pins and tile sites
class Selected:
    def __init__(self, report):
        self.report = report

    def check(self, name, passed, detail):
        if name.startswith(FLOORPLAN_ITEMS):
            self.report.check(name, passed, detail)


# ============================================================================
# Routed DEF
# ============================================================================

def read_wiring(path):
    with open(path) as file:
        text = file.read()
    signal, supply = set(), set()
    for section in ("NETS", "SPECIALNETS"):
        for words in floorplan.statements(text, section):
            if not words or words[0] != "-":
                continue
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            layers = {words[index + 1] for index, word in enumerate(words[:-1])
                      if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and words[index + 1][0].isalpha()}
            (supply if section == "SPECIALNETS" or use in ("POWER", "GROUND") else signal).update(layers)
    return signal, supply


def read_supply_pins(path, units):
    with open(path) as file:
        text = file.read()
    shapes = {}
    for words in floorplan.statements(text, "PINS"):
        if not words or words[0] != "-" or "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
            continue
        pending = []
        for index, word in enumerate(words):
            if word == "LAYER":
                values = [float(words[index + offset]) / units for offset in (3, 4, 7, 8)]
                pending.append((words[index + 1], values))
            elif word in ("PLACED", "FIXED"):
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                for layer, (x1, y1, x2, y2) in pending:
                    shapes.setdefault(words[1], []).append((layer, (x + x1, y + y1, x + x2, y + y2)))
                pending = []
    return shapes


def def_units(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return float(match.group(1))
    return 1000.0


# ============================================================================
# Checks
# ============================================================================

def check_utilization(design, masters, report):
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not component["master"].startswith(FILL):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.2f}% ({cell_area:.0f} um2 of cells and {macro_area:.0f} of macros over "
                 f"{core_area:.0f}), target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
    return core


def check_outline(design, core, report):
    width, height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    report.check("outline", abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                 f"core {width:.2f} x {height:.2f} um ({width / height:.3f}), die {die[2] - die[0]:.2f} x "
                 f"{die[3] - die[1]:.2f} um, target 3:2 +- {100 * ASPECT_TOLERANCE:.0f}%")


def check_channels(design, masters, settings, report):
    sites = floorplan.setting_pairs(settings, "tile_sites")
    rows = {}
    for name, site in sites.items():
        column, row, _ = site.split()
        if name in design["components"]:
            rows.setdefault(row, []).append((int(column), name))
    for row, tiles in sorted(rows.items(), reverse=True):
        tiles.sort()
        for (_, west), (_, east) in zip(tiles, tiles[1:]):
            gap = floorplan.box(design, masters, east)[0] - floorplan.box(design, masters, west)[2]
            report.check(f"channel {west} {east}", 0.0 < gap <= TILE_CHANNEL_MAX,
                         f"{gap:.2f} um, at most {TILE_CHANNEL_MAX:.2f} um")


def check_layers(level, def_file, report):
    signal_top, supply_top, _ = LAYERS[level]
    order = floorplan.LAYER_ORDER
    signal, supply = read_wiring(def_file)
    for kind, used, highest in (("signal", signal, signal_top), ("supply", supply, supply_top)):
        used = sorted(used, key=lambda layer: order.index(layer) if layer in order else len(order))
        above = [layer for layer in used if layer not in order[:order.index(highest) + 1]]
        report.check(f"{kind} layers used", bool(used) and not above,
                     f"{', '.join(used) or 'none'}, target up to {highest}")


def check_drop(level, design, def_file, signoff_report, report):
    _, _, feed_layer = LAYERS[level]
    die = design["die"]
    shapes = read_supply_pins(def_file, def_units(def_file))
    for net in ("VDD", "VSS"):
        found = shapes.get(net, [])
        wrong = [shape for shape in found if shape[0] != feed_layer]
        if level == "yacuiba_ofe":
            wrong += [shape for shape in found if shape[1][0] > die[0] + 0.01 and shape[1][2] < die[2] - 0.01]
            where = f"on {feed_layer} at the west and east die edges"
        else:
            where = f"on {feed_layer}"
        report.check(f"feed points {net}", bool(found) and not wrong,
                     f"{len(found) - len(wrong)} of {len(found)} pin shapes {where}")

    if not signoff_report or not os.path.exists(signoff_report):
        report.check("static drop", False, f"no sign-off report at {signoff_report}")
        return
    with open(signoff_report) as file:
        check = json.load(file)["checks"].get("ir", {})
    items = {item["name"]: item for item in check.get("items", [])}
    notes = " ".join(check.get("notes", []))
    for net in ("VDD", "VSS"):
        item = items.get(f"drop/{net}")
        match = re.match(r"([0-9.eE+-]+) %", item["text"]) if item else None
        fed = re.search(rf"\b{net} over its \d+ pin shapes on {feed_layer}\b", notes)
        if not match:
            report.check(f"static drop {net}", False, f"no figure in {signoff_report} ({check.get('status', 'not run')})")
            continue
        drop = float(match.group(1))
        report.check(f"static drop {net}", drop <= IR_SHARE_PCT and bool(fed),
                     f"{drop:.3f}% of the supply, target at most {IR_SHARE_PCT}%"
                     + ("" if fed else f", not fed over its {feed_layer} pins"))


def main():
    parser = argparse.ArgumentParser(description="Checks a routed level against its layout targets.")
    parser.add_argument("--level", required=True, choices=sorted(LAYERS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--signoff-report", help="report.json of the level's whole sign-off run")
    arguments = parser.parse_args()

    report = floorplan.Report()
    if not os.path.exists(arguments.def_file):
        report.check("layout", False, f"no routed DEF at {arguments.def_file}")
        print("layout check: FAIL")
        return 1

    settings = floorplan.read_settings(arguments.settings)
    masters = {}
    floorplan.read_lef(os.path.join(floorplan.KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), masters)
    for cell in settings["macro_cells"]:
        floorplan.read_lef(os.path.join(floorplan.KIT, "sg13g2_sram", "lef", f"{cell}.lef"), masters)
    for block, folder in floorplan.setting_pairs(settings, "block_views").items():
        floorplan.read_lef(os.path.join(folder, f"{block}.lef"), masters)
    design = floorplan.read_def(arguments.def_file)

    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    report.check("cell views", not unknown, f"{len(design['components'])} instances" + (f", unknown {unknown}" if unknown else ""))
    if unknown:
        print("layout check: FAIL")
        return 1

    if floorplan.setting(settings, "floorplan_style") == "partition":
        core = check_utilization(design, masters, report)
        check_outline(design, core, report)
        floorplan.check_partition(design, masters, settings, Selected(report))
    else:
        floorplan.check_top(design, masters, settings, Selected(report))
        check_channels(design, masters, settings, report)
    check_layers(arguments.level, arguments.def_file, report)
    check_drop(arguments.level, design, arguments.def_file, arguments.signoff_report, report)

    print(f"layout check: {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
