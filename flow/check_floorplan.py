# ----------------------------------------------------------------------------
# check_floorplan.py
# Holds a placed level to its floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
ORIENTATION = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
SIGNAL_LAYERS = {"ofe_tile": "Metal1-Metal5", "yacuiba_ofe": "Metal1-TopMetal1"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.01
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failures += 1


# ============================================================================
# Settings
# ============================================================================

def read_settings(path):
    script = (
        "foreach name {TILE_VIEWS} {if {![info exists ::env($name)]} {set ::env($name) build/ofe_tile/abstract}}\n"
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive auto_path errorInfo errorCode tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform}} continue\n"
        "    puts -nonewline \"$name\\x1f[join [set $name] \\x1f]\\x1e\"\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for record in output.split("\x1e"):
        if record:
            name, *values = record.split("\x1f")
            settings[name] = values
    return settings


def setting(settings, name):
    return " ".join(settings[name])


def setting_pairs(settings, name):
    values = settings[name]
    return dict(zip(values[0::2], values[1::2]))


# ============================================================================
# Pin order
# ============================================================================

def read_pin_order(path):
    entries = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            port, edge, order, layer, offset = words
            entries.append({"port": port, "edge": edge, "order": int(order), "layer": layer, "offset": float(offset)})
    return entries


def edge_entries(entries, edge):
    return sorted((entry for entry in entries if entry["edge"] == edge), key=lambda entry: entry["order"])


# Pin centre of an entry on an outline of the given size, in the level's own frame
def edge_point(entry, width, height):
    return {"south": (entry["offset"], 0.0), "north": (entry["offset"], height),
            "west": (0.0, entry["offset"]), "east": (width, entry["offset"])}[entry["edge"]]


def placed_point(point, orientation, location, size):
    x, y = point
    if orientation in ("S", "FN"):
        x = size[0] - x
    if orientation in ("S", "FS"):
        y = size[1] - y
    return location[0] + x, location[1] + y


# ============================================================================
# LEF and DEF
# ============================================================================

def read_lef(path, masters):
    name = pin = layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "rects": []}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                masters[name]["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
                masters[name]["pins"][pin].setdefault("layers", []).append(layer)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}, "rows": []}

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units + 3.78))

    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["location"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"direction": None, "layers": [], "location": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and pin["location"] is None:
                pin["location"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        design["pins"][words[1]] = pin

    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
    return design


def bit_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and \
        first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


def net_index(design):
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    return pin_net


# Loads of a net, through the buffers and inverters that repair put on it
def repeated(design, masters, pin_net, net):
    result, nets, widest, depth = [], [(net, False, 0)], 0, 0
    while nets:
        current, inverted, level = nets.pop()
        loads = [(instance, pin) for instance, pin in design["nets"].get(current, []) if instance != "PIN"
                 and masters[design["components"][instance]["master"]]["pins"].get(pin, {}).get("direction") != "OUTPUT"]
        widest = max(widest, len(loads))
        depth = max(depth, level)
        for instance, pin in design["nets"].get(current, []):
            master = design["components"][instance]["master"] if instance != "PIN" else ""
            if master and masters[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                continue
            if pin == "A" and master.startswith(BUFFERS):
                nets.append((pin_net.get((instance, "X")), inverted, level + 1))
            elif pin == "A" and master.startswith(INVERTERS):
                nets.append((pin_net.get((instance, "Y")), not inverted, level + 1))
            else:
                result.append((instance, pin, inverted))
    return result, widest, depth


# ============================================================================
# Scan chains
# ============================================================================

def trace_chains(design, masters, settings, report):
    pin_net = net_index(design)

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
                continue
            master = masters.get(design["components"][instance]["master"], {"pins": {}})
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return ("cell", instance)
        return (None, None)

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        inverted = False
        for _ in range(64):
            kind, source = driver(net)
            if kind == "port":
                return source + (" inverted" if inverted else "")
            if kind != "cell":
                return "none"
            master_name = design["components"][source]["master"]
            master = masters[master_name]
            inputs = [pin for pin, view in master["pins"].items()
                      if view["direction"] == "INPUT" and (source, pin) in pin_net]
            if "CLK" in inputs:
                inputs = ["CLK"]
            if len(inputs) != 1:
                return f"logic {source}"
            if master_name.startswith("sg13g2_inv"):
                inverted = not inverted
            net = pin_net[(source, inputs[0])]
        return "none"

    registers = {name for name, component in design["components"].items()
                 if "SCD" in masters.get(component["master"], {"pins": {}})["pins"]}

    def scan_loads(net):
        loads, _, _ = repeated(design, masters, pin_net, net)
        found = [instance for instance, pin, inverted in loads if pin == "SCD" and instance in registers and not inverted]
        ports = [pin for instance, pin, inverted in loads if instance == "PIN" and not inverted]
        return found, ports

    expected = {}
    for clock, indices in setting_pairs(settings, "scan_chains").items():
        for index in indices.split():
            expected[int(index)] = clock
    pattern = setting(settings, "synchronizer_first_stage")

    stitched = set()
    chains = 0
    for index, clock in sorted(expected.items()):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while True:
            loads, ports = scan_loads(net)
            if len(loads) != 1 or loads[0] in chain:
                break
            chain.append(loads[0])
            net = pin_net.get((chain[-1], "Q"))
        ends_at_port = f"scan_out[{index}]" in ports and not loads
        clocks = sorted({clock_of(name) for name in chain})
        last = bit_name(chain[-1]) if chain else ""
        report.check(f"scan chain {index}", bool(chain) and ends_at_port and clocks == [clock]
                     and not fnmatch.fnmatch(last, pattern),
                     f"{len(chain)} registers, clocks {', '.join(clocks) or 'none'}, ends at "
                     f"{last or 'nothing'}{'' if ends_at_port else ', not at scan_out'}")
        stitched.update(chain)
        chains += 1 if chain and ends_at_port else 0

    report.check("scan chain count", chains == len(expected), f"{chains} of {len(expected)}")

    # scan enable buffer tree
    enable = setting(settings, "scan_enable_port")
    loads, widest, depth = repeated(design, masters, pin_net, pin_net.get(("PIN", enable)))
    reached = {instance for instance, pin, inverted in loads if pin == "SCE" and instance in registers and not inverted}
    report.check("scan enable tree", reached == registers and widest <= 8,
                 f"{len(reached)} of {len(registers)} registers, {depth} levels, fanout at most {widest}")
    left = sorted(registers - stitched)
    report.check("scan registers stitched", not left,
                 f"{len(registers) - len(left)} of {len(registers)}" + (f", first left {bit_name(left[0])}" if left else ""))


# ============================================================================
# Checks
# ============================================================================

def layer_range(text):
    low, high = text.split("-")
    return LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]


def check_edge_pins(design, report, edge, entries, low, high):
    die = design["die"]
    entries = edge_entries(entries, edge)
    pins = [entry["port"] for entry in entries]
    missing = [pin for pin in pins if pin not in design["pins"] or design["pins"][pin]["location"] is None]
    report.check(f"{edge} pins present", bool(pins) and not missing, f"{len(pins) - len(missing)} of {len(pins)}")
    placed = [entry for entry in entries if entry["port"] not in missing]
    along = 0 if edge in ("south", "north") else 1
    edge_line = {"south": die[1], "north": die[3], "west": die[0], "east": die[2]}[edge]
    on_edge = [entry for entry in placed
               if abs(design["pins"][entry["port"]]["location"][1 - along] - edge_line) < 2.0
               and abs(design["pins"][entry["port"]]["location"][along] - die[along] - entry["offset"]) < TOLERANCE
               and low <= design["pins"][entry["port"]]["location"][along] <= high
               and design["pins"][entry["port"]]["layers"] == [entry["layer"]]]
    report.check(f"{edge} pins placed", len(on_edge) == len(placed),
                 f"{len(on_edge)} of {len(placed)} at the pin order's offset and layer, between {low:.0f} and {high:.0f} um")
    ordered = sorted(placed, key=lambda entry: design["pins"][entry["port"]]["location"][along])
    report.check(f"{edge} pin order", ordered == placed, f"{'west to east' if along == 0 else 'south to north'} as listed")
    return [entry["port"] for entry in on_edge]


# Every signal port has one entry in the pin order, and every entry a port
def check_pin_order_ports(design, report, entries, path):
    ports = {name for name, view in design["pins"].items() if view["use"] == "SIGNAL"}
    listed = [entry["port"] for entry in entries]
    twice = sorted({port for port in listed if listed.count(port) > 1})
    unlisted = sorted(ports - set(listed))
    unknown = sorted(set(listed) - ports)
    report.check("pin order complete", not twice and not unlisted and not unknown,
                 f"{len(listed)} entries in {path} for {len(ports)} ports"
                 + (f", twice {twice[:3]}" if twice else "") + (f", unlisted {unlisted[:3]}" if unlisted else "")
                 + (f", no port {unknown[:3]}" if unknown else ""))


def check_partition(design, masters, settings, report):
    die = design["die"]
    margin_x, margin_y = (float(value) for value in settings["die_margin"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    macros = sorted((name for name, component in design["components"].items()
                     if masters[component["master"]]["class"] == "BLOCK"), key=lambda name: -box(design, masters, name)[3])

    # utilization
    cell_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                    for component in design["components"].values()
                    if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(setting(settings, "target_utilization"))
    utilization = cell_area / core_area
    report.check("utilization", target - 0.10 <= utilization <= target + 0.02,
                 f"{100 * utilization:.1f}% of {core_area:.0f} um2 against {100 * target:.0f}% after the tree and repair")

    # macro column
    orientation = ORIENTATION[setting(settings, "macro_orientation")]
    wrong = [bit_name(name) for name in macros if design["components"][name]["orient"] != orientation]
    report.check("macro orientation", bool(macros) and not wrong, f"{len(macros)} macros, all {orientation}" if not wrong else f"not {orientation}: {wrong}")
    boxes = [box(design, masters, name) for name in macros]
    flush_west = all(abs(item[0] - core[0]) < TOLERANCE for item in boxes)
    flush_north = bool(boxes) and abs(boxes[0][3] - core[3]) < TOLERANCE
    report.check("macro column", flush_west and flush_north, f"flush west {flush_west}, flush north {flush_north}")
    channel = float(setting(settings, "macro_channel"))
    gaps = [upper[1] - lower[3] for upper, lower in zip(boxes, boxes[1:])]
    if boxes:
        gaps.append(boxes[-1][1] - core[1])
    report.check("macro channels", bool(gaps) and all(abs(gap - channel) < 0.5 for gap in gaps[:-1]) and gaps[-1] >= channel - 0.5,
                 "gaps " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um against {channel:.0f}")
    check_halos(design, masters, settings, report, macros)

    # each macro's module in the channel under it
    depth = int(setting(settings, "channel_module_depth"))
    for name, item in zip(macros, boxes):
        prefix = ".".join(name.split(".")[:-depth]) + "."
        channel_box = (core[0] - TOLERANCE, item[1] - channel - TOLERANCE, item[2] + TOLERANCE, item[1] + TOLERANCE)
        members = [member for member in design["components"] if member != name and member.startswith(prefix)]
        outside = [member for member in members
                   if not all(channel_box[0] <= value <= channel_box[2] for value in box(design, masters, member)[0::2])
                   or not all(channel_box[1] <= value <= channel_box[3] for value in box(design, masters, member)[1::2])]
        report.check(f"channel of {bit_name(prefix[:-1])}", bool(members) and not outside,
                     f"{len(members) - len(outside)} of {len(members)} cells in the channel")

    # pins as the pin order fixes them
    path = setting(settings, "pin_order_file")
    entries = read_pin_order(path)
    check_pin_order_ports(design, report, entries, path)
    middle = (die[0] + die[2]) / 2
    span = float(setting(settings, "south_pin_span"))
    placed = check_edge_pins(design, report, "south", entries, middle - span / 2, middle + span / 2)
    xs = [design["pins"][pin]["location"][0] for pin in placed]
    report.check("south pin span", bool(xs) and min(xs) >= middle - span / 2 and max(xs) <= middle + span / 2,
                 f"{min(xs, default=0):.1f} to {max(xs, default=0):.1f} um, centre {middle:.1f}, span {span:.0f}")
    clock = setting(settings, "south_pin_centre")
    clock_x = design["pins"][clock]["location"][0] if clock in design["pins"] and design["pins"][clock]["location"] else None
    report.check("clock pin at centre", clock_x is not None and abs(clock_x - middle) < 5.0,
                 f"{clock} at {clock_x} um" if clock_x is not None else f"{clock} missing")

    # side pins at their south ends
    quarter = die[1] + (die[3] - die[1]) / 4
    check_edge_pins(design, report, "west", entries, core[1], quarter)
    check_edge_pins(design, report, "east", entries, core[1], quarter)


def check_halos(design, masters, settings, report, macros):
    halo_x, halo_y = (float(value) for value in settings["macro_halo"])
    keep_outs = [(item[0] - halo_x, item[1] - halo_y, item[2] + halo_x, item[3] + halo_y)
                 for item in (box(design, masters, name) for name in macros)]
    intruders = [name for name, component in design["components"].items()
                 if name not in macros and component["location"] is not None
                 and any(overlaps(box(design, masters, name), keep_out) for keep_out in keep_outs)]
    report.check("macro keep-outs", not intruders,
                 f"{halo_x:.0f} x {halo_y:.0f} um around {len(macros)} macros, {len(intruders)} cells inside"
                 + (f", first {bit_name(intruders[0])}" if intruders else ""))
    rows = [row for row in design["rows"] if any(overlaps(row, keep_out) for keep_out in keep_outs)]
    report.check("rows cut at keep-outs", not rows, f"{len(rows)} rows inside")
    clashes = [(first, second) for first in macros for second in macros
               if first < second and overlaps(box(design, masters, first), box(design, masters, second))]
    report.check("macros apart", not clashes, f"{len(clashes)} overlaps")


def check_top(design, masters, settings, report):
    die = design["die"]
    margin_x, margin_y = (float(value) for value in settings["die_margin"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    macros = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"]
    tile_sites = setting_pairs(settings, "tile_sites")
    tile_cell = setting(settings, "tile_cell")
    tile_width, tile_height = masters[tile_cell]["size"]
    spine = float(setting(settings, "spine_height"))
    channel = float(setting(settings, "tile_channel"))
    spine_low = core[1] + tile_height
    spine_high = spine_low + spine

    for name, site in sorted(tile_sites.items()):
        column, row, orientation = site.split()
        if name not in design["components"]:
            report.check(f"tile {name}", False, "missing")
            continue
        item = box(design, masters, name)
        x = core[0] + int(column) * (tile_width + channel)
        y = core[1] + int(row) * (tile_height + spine)
        faces_spine = (abs(item[1] - spine_high) < TOLERANCE) if row == "1" else (abs(item[3] - spine_low) < TOLERANCE)
        report.check(f"tile {name}", design["components"][name]["orient"] == ORIENTATION[orientation]
                     and abs(item[0] - x) < TOLERANCE and abs(item[1] - y) < TOLERANCE and faces_spine,
                     f"{design['components'][name]['orient']} at {item[0]:.2f}, {item[1]:.2f}, port edge faces the spine {faces_spine}")

    fifo = [name for name in macros if design["components"][name]["master"] != tile_cell]
    for name in fifo:
        item = box(design, masters, name)
        inside = item[1] >= spine_low and item[3] <= spine_high and item[2] <= (die[0] + die[2]) / 2
        report.check("fifo in the spine", inside and design["components"][name]["orient"] == ORIENTATION[setting(settings, "fifo_orientation")],
                     f"{bit_name(name)} {item[0]:.1f} {item[1]:.1f} {item[2]:.1f} {item[3]:.1f}, west of {(die[0] + die[2]) / 2:.1f}")
    check_halos(design, masters, settings, report, macros)

    check_stat_ring(design, masters, report, tile_cell)
    path = setting(settings, "pin_order_file")
    entries = read_pin_order(path)
    check_pin_order_ports(design, report, entries, path)
    check_edge_pins(design, report, "west", entries, spine_low, spine_high)
    check_edge_pins(design, report, "east", entries, spine_low, spine_high)

    tile_path = setting(settings, "tile_pin_order_file")
    tile_entries = read_pin_order(tile_path)
    check_tile_abstract(masters, report, tile_cell, tile_entries, tile_path)
    reach = float(setting(settings, "tile_register_reach"))
    for name in sorted(tile_sites):
        if name in design["components"]:
            check_tile_registers(design, masters, report, name, tile_entries, reach)


# The tile's abstract has every pin where the tile's pin order puts it
def check_tile_abstract(masters, report, tile_cell, entries, path):
    size = masters[tile_cell]["size"]
    pins = masters[tile_cell]["pins"]
    wrong = []
    for entry in entries:
        view = pins.get(entry["port"])
        if not view or not view["rects"]:
            wrong.append(f"{entry['port']} missing")
            continue
        rect = view["rects"][0]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        x, y = edge_point(entry, *size)
        along = 0 if entry["edge"] in ("south", "north") else 1
        if abs(centre[along] - (x, y)[along]) > TOLERANCE or abs(centre[1 - along] - (x, y)[1 - along]) > 2.0 \
                or view.get("layers", [None])[0] != entry["layer"]:
            wrong.append(f"{entry['port']} at {centre[0]:.3f} {centre[1]:.3f}")
    report.check("tile pins as ordered", bool(entries) and not wrong,
                 f"{len(entries) - len(wrong)} of {len(entries)} pins of the {tile_cell} view as in {path}"
                 + (f", first {wrong[0]}" if wrong else ""))


# Top registers on a tile pin's net, through repeaters and up to two gates
def facing_registers(design, masters, pin_net, instance, pin, direction):
    def master_pins(name):
        return masters[design["components"][name]["master"]]["pins"]

    def is_register(name):
        pins = master_pins(name)
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins)

    found, nets, seen = set(), [(pin_net.get((instance, pin)), 0)], set()
    while nets:
        net, gates = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for other, other_pin in design["nets"].get(net, []):
            if other == "PIN" or other == instance or design["components"][other]["master"] not in masters:
                continue
            pins = master_pins(other)
            if pins.get(other_pin, {}).get("direction") == "INOUT" or "CLK" in pins and other_pin == "CLK":
                continue
            driving = pins.get(other_pin, {}).get("direction") == "OUTPUT"
            if driving != (direction == "INPUT"):
                continue
            if is_register(other):
                found.add(other)
                continue
            if "GCLK" in pins or masters[design["components"][other]["master"]]["class"] == "BLOCK" or not pins:
                continue
            repeater = design["components"][other]["master"].startswith(BUFFERS + INVERTERS)
            if not repeater and gates >= 2:
                continue
            step = gates if repeater else gates + 1
            wanted = "INPUT" if direction == "INPUT" else "OUTPUT"
            for next_pin, view in pins.items():
                if view["direction"] == wanted and (other, next_pin) in pin_net:
                    nets.append((pin_net[(other, next_pin)], step))
    return found


def check_tile_registers(design, masters, report, instance, entries, reach):
    component = design["components"][instance]
    master = masters[component["master"]]
    pin_net = net_index(design)
    worst, count = (0.0, ""), 0
    for entry in entries:
        direction = master["pins"].get(entry["port"], {}).get("direction")
        if direction not in ("INPUT", "OUTPUT"):
            continue
        x, y = placed_point(edge_point(entry, *master["size"]), component["orient"], component["location"], master["size"])
        for register in facing_registers(design, masters, pin_net, instance, entry["port"], direction):
            left, bottom, right, top = box(design, masters, register)
            distance = abs((left + right) / 2 - x) + abs((bottom + top) / 2 - y)
            worst = max(worst, (distance, f"{bit_name(register)} for {entry['port']}"))
            count += 1
    report.check(f"registers at {instance} pins", count > 0 and worst[0] <= reach,
                 f"{count} top registers, farthest {worst[0]:.0f} um ({worst[1]}) against {reach:.0f} um")


def pin_location(design, masters, instance, pin):
    component = design["components"][instance]
    width, height = masters[component["master"]]["size"]
    rect = masters[component["master"]]["pins"][pin]["rects"][0]
    x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    if component["orient"] == "S":
        x, y = width - x, height - y
    return component["location"][0] + x, component["location"][1] + y


def check_stat_ring(design, masters, report, tile_cell):
    pin_net = net_index(design)
    tiles = [name for name, component in design["components"].items() if component["master"] == tile_cell]
    hops = []
    for source in tiles:
        loads, _, _ = repeated(design, masters, pin_net, pin_net.get((source, "stat_out_valid")))
        for target, pin, inverted in loads:
            if target in tiles and pin == "stat_in_valid" and not inverted:
                first = pin_location(design, masters, source, "stat_out_valid")
                second = pin_location(design, masters, target, "stat_in_valid")
                hops.append((source, target, abs(first[0] - second[0]) + abs(first[1] - second[1])))
    longest = max((hop[2] for hop in hops), default=0.0)
    report.check("statistics ring", len(hops) == 3 and longest < 600.0,
                 ", ".join(f"{source}->{target} {length:.0f} um" for source, target, length in hops))


def check_layers(design, settings, report, level):
    signal = setting(settings, "signal_layers")
    report.check("signal layers", signal == SIGNAL_LAYERS[level], f"{signal}, target {SIGNAL_LAYERS[level]}")
    allowed = layer_range(signal)
    outside = [pin for pin, view in design["pins"].items()
               if view["use"] == "SIGNAL" and any(layer not in allowed for layer in view["layers"])]
    report.check("pin layers", not outside, f"{len(design['pins'])} pins" + (f", outside {signal}: {outside[:5]}" if outside else ""))
    supply_layer = setting(settings, "supply_pin_layers") if "supply_pin_layers" in settings else "TopMetal2"
    supplies = {pin: view for pin, view in design["pins"].items() if view["use"] in ("POWER", "GROUND")}
    report.check("supply pins", {"VDD", "VSS"} <= set(supplies) and all(supply_layer in view["layers"] for view in supplies.values()),
                 f"{', '.join(sorted(supplies)) or 'none'} on {supply_layer}")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(SIGNAL_LAYERS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = {}
    read_lef(os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), masters)
    for cell in settings["macro_cells"]:
        read_lef(os.path.join(KIT, "sg13g2_sram", "lef", f"{cell}.lef"), masters)
    views = setting_pairs(settings, "block_views")
    for block, folder in views.items():
        read_lef(os.path.join(folder, f"{block}.lef"), masters)
    design = read_def(arguments.def_file)

    report = Report()
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    report.check("cell views", not unknown, f"{len(design['components'])} instances" + (f", unknown {unknown}" if unknown else ""))
    if unknown:
        print("floorplan check: FAIL")
        return 1
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced")

    if setting(settings, "floorplan_style") == "partition":
        check_partition(design, masters, settings, report)
    else:
        check_top(design, masters, settings, report)
    check_layers(design, settings, report, arguments.level)
    trace_chains(design, masters, settings, report)

    print(f"floorplan check: {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
