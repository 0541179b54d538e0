#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layers.py
# Layer-by-layer comparison of two releases' GDS
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers of the interconnect, which a metal revision may change; every
# other layer is a base layer
METAL_LAYERS = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])$")


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        match = re.match(r"^(\d+)/(\d+)", source or "")
        if name and match:
            names[int(match.group(1)), int(match.group(2))] = name
    return names


def shapes_by_layer(layout, names):
    """For each (layer, datatype), the multiset of every cell's shapes by cell name, with the shapes of the
    via cells that it places written out in it, and the multiset of placed cells that hold a base layer."""
    indexes = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    base_indexes = [index for index, key in indexes.items()
                    if not METAL_LAYERS.match(names.get(key, f"{key[0]}/{key[1]}").split(".")[0])]

    def holds_base(cell):
        return any(not cell.bbox_per_layer(index).empty() for index in base_indexes)

    shapes = collections.defaultdict(collections.Counter)
    instances = collections.Counter()
    for cell in layout.each_cell():
        for index, key in indexes.items():
            for shape in cell.shapes(index).each():
                shapes[key][f"{cell.name} {shape}"] += 1
        for instance in cell.each_inst():
            child = instance.cell
            if holds_base(child):
                instances[f"{cell.name} {child.name} {instance.cplx_trans}"] += 1
                continue
            for index, key in indexes.items():
                iterator = child.begin_shapes_rec(index)
                while not iterator.at_end():
                    polygon = iterator.shape().polygon.transformed(instance.cplx_trans * iterator.trans())
                    shapes[key][f"{cell.name} via {polygon}"] += 1
                    iterator.next()
    return shapes, instances


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer comparison of two GDS files")
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the later release")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    layouts = []
    for path in (arguments.old, arguments.new):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        raise SystemExit(f"gds_layers: database units differ, {layouts[0].dbu} and {layouts[1].dbu}")
    (old, old_instances), (new, new_instances) = (shapes_by_layer(layout, names) for layout in layouts)

    rows, failed, unknown = [], False, []
    for key in sorted(old.keys() | new.keys()):
        name = names.get(key)
        if name is None:
            unknown.append(f"{key[0]}/{key[1]}")
            name = f"{key[0]}/{key[1]}"
        removed = sum((old[key] - new[key]).values())
        added = sum((new[key] - old[key]).values())
        base = not METAL_LAYERS.match(name.split(".")[0])
        changed = bool(removed or added)
        if changed and base:
            failed = True
        rows.append((name, key, sum(old[key].values()), sum(new[key].values()), removed, added, base, changed))

    instance_changes = sum((old_instances - new_instances).values()) + sum((new_instances - old_instances).values())
    lines = [f"Layer-by-layer comparison, {arguments.old} against {arguments.new}",
             "Shapes are counted in each cell by cell name, with the via cells written out where they are placed,",
             "so that no date record enters.", "",
             f"{'Layer':<22} {'GDS':>7} {'Kind':<5} {'Old':>9} {'New':>9} {'Removed':>8} {'Added':>8}  Verdict"]
    for name, key, old_count, new_count, removed, added, base, changed in rows:
        verdict = ("FAIL, a base layer changed" if base else "changed") if changed else "same"
        lines.append(f"{name:<22} {key[0]:>3}/{key[1]:<3} {'base' if base else 'metal':<5} {old_count:>9} {new_count:>9} "
                     f"{removed:>8} {added:>8}  {verdict}")
    lines.append("")
    lines.append(f"Placed cells with base layers changed: {instance_changes}")
    if instance_changes:
        failed = True
    if unknown:
        failed = True
        lines.append(f"FAIL  layers that the kit's layer properties do not name: {', '.join(unknown)}")
    changed = [row[0] for row in rows if row[7]]
    lines.append(f"Layers that change: {', '.join(changed) if changed else 'none'}")
    lines.append("GDS comparison FAILED" if failed else "GDS comparison passed: the base layers and the placed cells are the same")
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
