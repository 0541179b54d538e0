#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_def.py
# Wire cuts, splices and comparisons of a metal-only change
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

# ============================================================================
# Nets of a DEF file
# ============================================================================


def sections(text):
    """(head, nets text, tail) around the NETS section."""
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise SystemExit("eco_def: the DEF file has no NETS section")
    return text[:match.start(1)], match.group(1), text[match.end(1):]


def statements(body):
    """{net name: statement text} in the order of the file."""
    result = collections.OrderedDict()
    for statement in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
        name = statement.split()[1].replace("\\", "")
        result[name] = statement
    return result


def join(head, nets, tail):
    return head + "".join(statement.rstrip() + "\n" for statement in nets.values()) + tail


def parts(statement):
    """(head, [routing paths]) of a net statement; the head keeps the pins and properties."""
    body = statement.rstrip().rstrip(";").rstrip()
    match = re.search(r"\+ ROUTED\s", body)
    if not match:
        return body, []
    head = body[:match.start()].rstrip()
    rest = body[match.end():]
    tail = ""
    after = re.search(r"\s\+ (?!SHAPE|MASK)\w+", rest)
    if after:
        tail = rest[after.start():]
        rest = rest[:after.start()]
    paths = [path.strip() for path in re.split(r"\sNEW\s", rest)]
    return head + tail, [path for path in paths if path]


def rebuild(head, paths):
    if not paths:
        return head + " ;"
    return head + "\n      + ROUTED " + "\n      NEW ".join(paths) + " ;"


# ============================================================================
# Shapes of a routing path
# ============================================================================


def via_layers(lef_files, def_text):
    """{via: {metal layer: [boxes about the via's origin, in the DEF's units]}}, from the technology LEF and
    the DEF's own vias, whose metals count as a point."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    result, routing = {}, []
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            if re.search(r"TYPE\s+ROUTING", body):
                routing.append(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            boxes = {}
            for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
                if layer in routing:
                    boxes[layer] = [tuple(round(float(value) * units) for value in rect)
                                    for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects)]
            result[name] = boxes
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if vias:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", vias.group(1), re.M | re.S):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
            metals = [layers.group(1), layers.group(2)] if layers else \
                [layer for layer in re.findall(r"RECT (\S+)", body) if layer in routing]
            result[name] = {layer: [(0, 0, 0, 0)] for layer in metals}
    return result


def shapes(path, vias):
    """[(layer, x1, y1, x2, y2)] of a path: segments as lines, vias by their metal boxes, patches as boxes."""
    tokens = re.findall(r"\([^)]*\)|\S+", path)
    layer, point, result = tokens[0], None, []
    patch, virtual, skip = False, False, 0
    for token in tokens[1:]:
        if skip:
            skip -= 1
            continue
        if token.startswith("("):
            numbers = token.strip("()").split()
            if patch:
                dx1, dy1, dx2, dy2 = map(int, numbers)
                result.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                patch = False
                continue
            x = point[0] if numbers[0] == "*" else int(numbers[0])
            y = point[1] if numbers[1] == "*" else int(numbers[1])
            if point is not None and not virtual:
                result.append((layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
            point, virtual = (x, y), False
        elif token == "RECT":
            patch = True
        elif token == "VIRTUAL":
            virtual = True
        elif token in ("MASK", "SHAPE", "STYLE", "TAPERRULE"):
            skip = 1
        elif token in vias and point is not None:
            metals = list(vias[token])
            for metal, boxes in vias[token].items():
                for x1, y1, x2, y2 in boxes:
                    result.append((metal, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            if layer in metals:
                layer = metals[-1] if layer == metals[0] else metals[0]
    return result


def inside(node, shape):
    layer, x, y = node
    return layer == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]


def cut(statement, removed, kept, vias):
    """The statement without the wire that serves only the removed pins, or None where that cannot be told
    from the wire's points (a removed pin that a wire passes through)."""
    head, paths = parts(statement)

    # Points of each path: wires run between points, vias join two metals at one
    edges, patches, lines = [], {}, {}
    for index, path in enumerate(paths):
        tokens = re.findall(r"\([^)]*\)|\S+", path)
        layer, point, patch = tokens[0], None, False
        for token in tokens[1:]:
            if token.startswith("("):
                numbers = token.strip("()").split()
                if patch:
                    patches[index] = (layer, *point)
                    patch = False
                    continue
                x = point[0] if numbers[0] == "*" else int(numbers[0])
                y = point[1] if numbers[1] == "*" else int(numbers[1])
                if point is not None:
                    edges.append(((layer, *point), (layer, x, y), index))
                    lines.setdefault(index, []).append(len(edges) - 1)
                point = (x, y)
            elif token == "RECT":
                patch = True
            elif token in vias and point is not None:
                metals = list(vias[token])
                if len(metals) == 2 and layer in metals:
                    edges.append(((metals[0], *point), (metals[1], *point), index))
                    layer = metals[-1] if layer == metals[0] else metals[0]

    # A point inside a wire of its own metal splits the wire there
    nodes = {node for edge in edges for node in edge[:2]} | set(patches.values())
    split = []
    for a, b, index in edges:
        if a[0] == b[0] and a[1:] != b[1:]:
            within = sorted({node for node in nodes if node[0] == a[0] and node not in (a, b)
                             and min(a[1], b[1]) <= node[1] <= max(a[1], b[1]) and min(a[2], b[2]) <= node[2] <= max(a[2], b[2])})
            chain = sorted([a, *within, b], key=lambda node: (abs(node[1] - a[1]) + abs(node[2] - a[2])))
            split += [(first, second, index) for first, second in zip(chain, chain[1:])]
        else:
            split.append((a, b, index))
    edges = split

    terminals = {node for node in nodes if any(inside(node, shape) for shape in kept)}
    leaving = {node for node in nodes if any(inside(node, shape) for shape in removed)}
    degree = collections.Counter(node for a, b, _ in edges for node in (a, b) if a != b)
    protected = {node for node, count in degree.items() if count == 1 and node not in terminals | leaving}

    # Leaves that are no pin of the net go, back to the next branch point
    alive = set(range(len(edges)))
    queue = [node for node in leaving if degree[node] <= 1]
    while queue:
        node = queue.pop()
        if node in terminals or node in protected:
            continue
        for number in [number for number in alive if node in edges[number][:2]]:
            alive.discard(number)
            for other in edges[number][:2]:
                degree[other] -= 1
                if other != node and degree[other] <= 1:
                    queue.append(other)
    live_nodes = {node for number in alive for node in edges[number][:2]}
    if live_nodes & (leaving - terminals):
        return None

    kept_paths = []
    for index, path in enumerate(paths):
        mine = [number for number in range(len(edges)) if edges[number][2] == index]
        if index in patches and not mine:
            if patches[index] in live_nodes:
                kept_paths.append(path)
            continue
        left = [edges[number] for number in mine if number in alive]
        if not left:
            continue
        if len(left) < len(mine) and len(lines.get(index, [])) == 1 and not any(token in vias for token in path.split()):
            # a wire cut short at a branch point
            ends = sorted({node for a, b, _ in left for node in (a, b)}, key=lambda node: (node[1], node[2]))
            kept_paths.append(f"{ends[0][0]} ( {ends[0][1]} {ends[0][2]} ) ( {ends[-1][1]} {ends[-1][2]} )")
            continue
        kept_paths.append(path)
    return rebuild(head, kept_paths), len(paths) - len(kept_paths)


# ============================================================================
# Commands
# ============================================================================


def read_changes(path):
    changes = {"route": [], "trim": [], "cut": collections.defaultdict(list), "keep": collections.defaultdict(list), "layers": {}}
    for line in open(path):
        words = line.replace("\\", "").split()
        if not words:
            continue
        if words[0] in ("route", "trim"):
            changes[words[0]].append(words[1])
        elif words[0] in ("cut", "keep"):
            changes[words[0]][words[1]].append((words[2], *map(int, words[3:7])))
        elif words[0] == "layers":
            changes["layers"][words[1]] = words[2]
    return changes


def write_changes(path, changes):
    with open(path, "w") as file:
        for name in changes["route"]:
            file.write(f"route {name}\n")
            if name in changes["layers"]:
                file.write(f"layers {name} {changes['layers'][name]}\n")
        for name in changes["trim"]:
            file.write(f"trim {name}\n")


def command_trim(arguments):
    text = open(arguments.patched).read()
    head, body, tail = sections(text)
    nets = statements(body)
    vias = via_layers(arguments.lef, text)
    changes = read_changes(arguments.changes)
    report = []
    for name in sorted(changes["cut"]):
        result = cut(nets[name], changes["cut"][name], changes["keep"][name], vias)
        if result is None:
            # a pin inside a path: the net is routed again whole
            nets[name] = rebuild(parts(nets[name])[0], [])
            if name in changes["trim"]:
                changes["trim"].remove(name)
                changes["route"].append(name)
            report.append(f"route {name}: a removed pin is not at the end of a branch, so the net is routed again whole")
            continue
        nets[name], count = result
        report.append(f"cut {name}: {count} paths removed")
    open(arguments.output, "w").write(join(head, nets, tail))
    write_changes(arguments.changes_out, changes)
    print("\n".join(report))


def command_splice(arguments):
    text = open(arguments.trimmed).read()
    head, body, tail = sections(text)
    nets = statements(body)
    routed_text = open(arguments.routed).read()
    routed = statements(sections(routed_text)[1])
    changes = read_changes(arguments.changes)
    count = lambda section, source: len(re.search(rf"^{section} \d+ ;(.*?)^END {section}", source, re.M | re.S).group(1).split(" ;")) - 1
    if count("COMPONENTS", text) != count("COMPONENTS", routed_text):
        raise SystemExit("eco_def: the routed layout has another count of components")
    for name in changes["route"]:
        if name not in routed:
            raise SystemExit(f"eco_def: {name} is missing from the routed layout")
        routed_head, paths = parts(routed[name])
        if not paths:
            raise SystemExit(f"eco_def: {name} has no wire in the routed layout")
        nets[name] = rebuild(parts(nets[name])[0], paths)
    open(arguments.output, "w").write(join(head, nets, tail))
    print(f"splice  {len(changes['route'])} routed nets into {arguments.output}")


def net_shapes(text, vias):
    result = {}
    for name, statement in statements(sections(text)[1]).items():
        result[name] = sorted(shape for path in parts(statement)[1] for shape in shapes(path, vias))
    return result


def fills(text):
    result = collections.Counter()
    section = re.search(r"^FILLS \d+ ;(.*?)^END FILLS", text, re.M | re.S)
    if section:
        for layer, boxes in re.findall(r"^\s*- LAYER (\S+)(.*?);", section.group(1), re.M | re.S):
            for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", boxes):
                result[(layer, *map(int, box))] += 1
    return result


def command_compare(arguments):
    start_text, final_text = open(arguments.start).read(), open(arguments.final).read()
    vias = via_layers(arguments.lef, start_text)
    vias.update(via_layers([], final_text))
    before, after = net_shapes(start_text, vias), net_shapes(final_text, vias)
    changes = read_changes(arguments.changes)
    changed = set(changes["route"]) | set(changes["trim"])
    differ = sorted(name for name in before.keys() | after.keys()
                    if name not in changed and before.get(name) != after.get(name))
    rerouted = sorted(name for name in changed if before.get(name) != after.get(name))
    old_fill, new_fill = fills(start_text), fills(final_text)
    gone, come = old_fill - new_fill, new_fill - old_fill
    layers = sorted({key[0] for key in gone} | {key[0] for key in come})
    lines = [f"Nets whose wires differ from the start: {len(rerouted)} changed nets, {len(differ)} others"]
    lines += [f"  changed  {name}" for name in rerouted]
    lines += [f"  OTHER    {name}" for name in differ[:50]]
    lines += ["Fill shapes by layer: removed, added"]
    lines += [f"  {layer:<10} {sum(n for key, n in gone.items() if key[0] == layer):6d} {sum(n for key, n in come.items() if key[0] == layer):6d}"
              for layer in layers]
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if differ else 0


def command_fill_rules(arguments):
    rules = json.load(open(arguments.rules))
    os.makedirs(arguments.folder, exist_ok=True)
    spaces = []
    for name, layer in rules["layers"].items():
        one = dict(rules, layers={name: layer})
        json.dump(one, open(os.path.join(arguments.folder, f"{name}.json"), "w"), indent=1)
        space = max((group["space_to_non_fill"] for key, group in layer.items()
                     if isinstance(group, dict) and "space_to_non_fill" in group), default=None)
        if space is None:
            raise SystemExit(f"eco_def: {arguments.rules} gives {name} no space to other metal")
        spaces.append(f"{name} {space}\n")

    # The layout session has no JSON reader, so it takes the spaces as a table
    open(os.path.join(arguments.folder, "spaces.txt"), "w").write("".join(spaces))


def main():
    parser = argparse.ArgumentParser(description="Wire cuts, splices and comparisons of a metal-only change")
    commands = parser.add_subparsers(dest="command", required=True)

    trim = commands.add_parser("trim", help="cut the branches of pins that left their nets")
    trim.add_argument("--patched", required=True)
    trim.add_argument("--changes", required=True)
    trim.add_argument("--lef", nargs="+", required=True)
    trim.add_argument("--output", required=True)
    trim.add_argument("--changes-out", required=True)

    splice = commands.add_parser("splice", help="take the changed nets' wires from the routed layout")
    splice.add_argument("--trimmed", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--changes", required=True)
    splice.add_argument("--output", required=True)

    compare = commands.add_parser("compare", help="nets whose wires differ between two layouts")
    compare.add_argument("--start", required=True)
    compare.add_argument("--final", required=True)
    compare.add_argument("--changes", required=True)
    compare.add_argument("--lef", nargs="+", required=True)
    compare.add_argument("--report", required=True)

    fill_rules = commands.add_parser("fill-rules", help="one rules file for each layer")
    fill_rules.add_argument("--rules", required=True)
    fill_rules.add_argument("--folder", required=True)

    arguments = parser.parse_args()
    function = {"trim": command_trim, "splice": command_splice, "compare": command_compare,
                "fill-rules": command_fill_rules}[arguments.command]
    return function(arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
