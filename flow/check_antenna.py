# ----------------------------------------------------------------------------
# check_antenna.py
# Verdict on the strict antenna deck's report
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# ============================================================================
# Rules
# ============================================================================

# Each cumulative category names the ratio property that selected its items
METAL_RATIOS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1":    "sum_v1",
    "Via2":    "sum_v1_v2",
    "Via3":    "sum_v1_v3",
    "Via4":    "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

# A report without these categories comes from a deck that stopped early
REQUIRED = [f"Ant.b_{layer}" for layer in METAL_RATIOS] + [f"Ant.d_{layer}" for layer in VIA_RATIOS] + ["Ant.i"]


def ratio_property(category):
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", category)
    if not match:
        return None
    table = METAL_RATIOS if match.group(1) in "be" else VIA_RATIOS
    return table.get(match.group(2))


def category_limit(description):
    match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description or "")
    return float(match.group(1)) if match else None


# ============================================================================
# Report database
# ============================================================================

class ReportError(Exception):
    pass


def polygon_centre(text):
    points = re.findall(r"([-0-9.e]+),([-0-9.e]+)", text)
    if not points:
        return None
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def strip_quotes(text):
    text = (text or "").strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == "'" else text


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except FileNotFoundError:
        raise ReportError(f"no report at {path}")
    except ElementTree.ParseError as error:
        raise ReportError(f"report {path} is not readable XML ({error})")
    if root.tag != "report-database":
        raise ReportError(f"{path} is no report database (root element {root.tag})")

    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name] = category_limit(category.findtext("description"))

    items = []
    item_list = root.find("items")
    if item_list is None:
        raise ReportError(f"{path} has no item list")
    for item in item_list.findall("item"):
        values = {}
        shape = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\s*\[#?(\w+)\]\s*float:\s*([-0-9.eE+]+|nan|inf)\s*", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif re.match(r"\s*(polygon|box|edge|edge-pair):", text) and shape is None:
                shape = text.split(":", 1)[1]
        items.append({
            "category": strip_quotes(item.findtext("category")),
            "cell":     strip_quotes(item.findtext("cell")),
            "values":   values,
            "shape":    shape,
        })
    return root.findtext("top-cell"), categories, items


# ============================================================================
# Verdict
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Judge the strict antenna report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    arguments = parser.parse_args()

    try:
        top, categories, items = read_report(arguments.report)
    except ReportError as error:
        print(f"Antenna check FAILED: {error}")
        return 1

    if top != arguments.top:
        print(f"Antenna check FAILED: the report is of {top}, not of {arguments.top}")
        return 1
    if not categories:
        print("Antenna check FAILED: the report has no categories, so the deck did not run")
        return 1
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        print(f"Antenna check FAILED: categories missing, so the deck stopped early: {' '.join(missing)}")
        return 1

    # One line for each gate, with its worst ratio over the categories that
    # list it, since a gate over the limit on Metal1 is listed again on
    # every metal above
    gates = {}
    unparsed = 0
    for item in items:
        name = item["category"]
        prop = ratio_property(name)
        limit = categories.get(name)
        ratio = item["values"].get(prop) if prop else None
        centre = polygon_centre(item["shape"]) if item["shape"] else None
        if centre is None:
            unparsed += 1
            print(f"unparsed item in {name}: no shape")
            continue
        key = (item["cell"], round(centre[0], 3), round(centre[1], 3))
        gate = gates.setdefault(key, {"worst": None})
        if ratio is None or limit is None:
            gate["worst"] = ("unjudged", name, None, limit)
            continue
        excess = ratio / limit
        if gate["worst"] is None or (gate["worst"][0] != "unjudged" and excess > gate["worst"][0]):
            gate["worst"] = (excess, name, ratio, limit)

    # A gate inside a placed cell is given in that cell's coordinates, since
    # the report holds the cell once for all of its placements
    standing = 0
    failing = 0
    print(f"{'Verdict':<9} {'Category':<17} {'Ratio':>9} {'Limit':>7}  {'x (um)':>10} {'y (um)':>10}  Cell")
    for (cell, x, y), gate in sorted(gates.items(), key=lambda entry: entry[0]):
        excess, name, ratio, limit = gate["worst"]
        if excess == "unjudged":
            verdict = "FAIL"
            failing += 1
            shown = "none"
        else:
            stands = limit == arguments.limit and ratio <= arguments.stand
            verdict = "stands" if stands else "FAIL"
            standing += stands
            failing += not stands
            shown = f"{ratio:.2f}"
        limit_text = f"{limit:g}" if limit is not None else "?"
        print(f"{verdict:<9} {name:<17} {shown:>9} {limit_text:>7}  {x:10.2f} {y:10.2f}  {cell}")

    print(f"Items {len(items)}, gates {len(gates)}, standing {standing} (ratio up to {arguments.stand:g} "
          f"against {arguments.limit:g}), failing {failing}, unparsed {unparsed}")
    if failing or unparsed:
        print("Antenna check FAILED")
        return 1
    print("Antenna check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
