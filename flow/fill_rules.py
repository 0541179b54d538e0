# ----------------------------------------------------------------------------
# fill_rules.py
# Fill rules derived from the kit's rule values
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--router-rules", required=True)
parser.add_argument("--activ-rules", required=True)
parser.add_argument("--minimum-space", nargs="*", default=[],
                    help="layers whose fill keeps only the kit's minimum space to wires")
parser.add_argument("--dense", nargs="*", default=[],
                    help="layers whose fill takes the full deck's least filler width and space")
arguments = parser.parse_args()

# The kit's decks read their default values and let the technology's own
# file override them; the fill follows the same values.
klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
default = os.path.join(klayout, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
technology = os.path.join(klayout, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
rules = json.load(open(default))["drc_rules"]
rules.update(json.load(open(technology))["drc_rules"])


# The kit's full rule deck holds the filler width and space rules that the
# rule values leave at wider figures (2.0 um and 0.6 um for Metal1 to Metal5)
maximal = open(os.path.join(klayout, "tech", "drc", "rule_decks", "sg13g2_maximal.drc")).read()


def deck_value(layer, check):
    found = re.findall(rf"\b{layer}_filler\.ext_{check}\(([0-9.]+)\.um\)", maximal)
    if len(found) != 1:
        sys.exit(f"the kit's full rule deck gives no single {check} for {layer} filler: {found}")
    return float(found[0])


def rule(name):
    value = rules.get(name)
    if not isinstance(value, (int, float)):
        sys.exit(f"the kit gives no number for {name}: {value!r}")
    return float(value)


# ============================================================================
# Metal fill
# ============================================================================

# Sizes run from the kit's largest filler width down to its fill width. The
# kit's minimum space between fills is MFil.b; Metal4 and Metal5 take the
# kit generator's wider pitch, since with 2 um pieces at the minimum Metal5
# passed its 60% ceiling on the tile (with the 1 um pieces of a dense layer
# and 1.0 um to wires it reads 52%). Wires keep 1.0 um to fill on Metal2 to Metal5, over
# twice the rule's minimum, to hold coupling down; Metal1, which carries cell
# pins and rails, keeps the minimum, as do the layers that a level names
# with --minimum-space where the wider space leaves windows too sparse.
metal_largest = rule("MFil_a2")
metal_smallest = rule("MFil_a1")
wire_space = 1.0
metal_sizes = [metal_largest, (metal_largest + metal_smallest) / 2, metal_smallest]
metal_choices = {
    #  layer        number  space to fill        space to other metal
    "Metal1":      (8,      rule("MFil_b"),      rule("MFil_c")),
    "Metal2":      (10,     rule("MFil_b"),      wire_space),
    "Metal3":      (30,     rule("MFil_b"),      wire_space),
    "Metal4":      (50,     rule("MFil_space"),  wire_space),
    "Metal5":      (67,     rule("MFil_space"),  wire_space),
}

# TopMetal fill is as wide as the kit allows, in both directions (the kit's
# rule reads the larger side), and keeps the filler space to any other
# TopMetal shape
top_choices = {
    "TopMetal1":   (126,    "TM1Fil"),
    "TopMetal2":   (134,    "TM2Fil"),
}

# A dense layer adds pieces of the full deck's least filler width, which fit
# the gaps of 1.8 to 2.8 um between wires in the logic, and spaces them at
# the deck's least filler space
layers = {}
for name, (number, to_fill, to_metal) in metal_choices.items():
    sizes = metal_sizes
    least_fill = rule("MFil_b")
    if name in arguments.minimum_space:
        to_metal = rule("MFil_c")
    if name in arguments.dense:
        sizes = metal_sizes + [deck_value(name, "width")]
        to_fill = least_fill = deck_value(name, "space")
    if to_fill < least_fill or to_metal < rule("MFil_c") or max(sizes) > rule("MFil_a2"):
        sys.exit(f"{name}: fill choice below the kit's rules")
    layers[name] = {"layer": number, "datatype": 0, "name": name, "space_to_outline": 0,
                    "non-opc": {"datatype": 22, "width": sizes, "height": sizes,
                                "space_to_fill": to_fill, "space_to_non_fill": to_metal}}

for name, (number, prefix) in top_choices.items():
    largest, smallest = rule(f"{prefix}_a1"), rule(f"{prefix}_a")
    layers[name] = {"layer": number, "datatype": 0, "name": name, "space_to_outline": 0,
                    "non-opc": {"datatype": 22, "width": [largest, smallest], "height": [largest, smallest],
                                "space_to_fill": rule(f"{prefix}_b"), "space_to_non_fill": rule(f"{prefix}_c")}}

os.makedirs(os.path.dirname(os.path.abspath(arguments.router_rules)), exist_ok=True)
# The whole set; the same split at TopMetal2 for a level that fills that
# layer only between lanes kept for the level above; and split between
# Metal1 to Metal5 and the TopMetals for a level whose TopMetal fill keeps
# further off its blocks than its other fill
header = {"generated_by": "flow/fill_rules.py from the kit's rule values"}
folder = os.path.dirname(os.path.abspath(arguments.router_rules))
for path, chosen in [(arguments.router_rules, layers),
                     (os.path.join(folder, "rules_below_topmetal2.json"),
                      {name: layer for name, layer in layers.items() if name != "TopMetal2"}),
                     (os.path.join(folder, "rules_topmetal2.json"), {"TopMetal2": layers["TopMetal2"]}),
                     (os.path.join(folder, "rules_metal.json"),
                      {name: layer for name, layer in layers.items() if name in metal_choices}),
                     (os.path.join(folder, "rules_topmetal.json"),
                      {name: layer for name, layer in layers.items() if name in top_choices})]:
    with open(path, "w") as file:
        json.dump(header | {"layers": chosen}, file, indent=1)

# ============================================================================
# Activ fill
# ============================================================================

# Activ fill sizes run from the kit's largest filler width down to its
# smallest, spaced a little above the kit's minimum filler space
activ = {
    "generated_by": "flow/fill_rules.py from the kit's rule values",
    "sizes": [rule("AFil_a"), rule("AFil_size_x"), rule("AFil_a1")],
    "space_to_fill": rule("AFil_b") + 0.18,
    "space_to_activ": rule("AFil_c1"),
    "space_to_poly_and_contact": rule("AFil_c"),
    "space_to_wells": rule("AFil_d"),
    "space_to_trans": rule("AFil_e"),
    "global_minimum": rule("AFil_g"),
}
with open(arguments.activ_rules, "w") as file:
    json.dump(activ, file, indent=1)

print(f"fill rules written: {arguments.router_rules} ({len(layers)} layers), {arguments.activ_rules}")
