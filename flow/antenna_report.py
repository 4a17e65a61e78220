"""Judge the stricter antenna deck's report against the limit and its margin."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_KEY = {f"Ant.b_{name}": key for name, key in zip(METALS, METAL_KEYS)}
RATIO_KEY.update({f"Ant.d_{name}": key for name, key in zip(VIAS, VIA_KEYS)})
LAYERS = METALS + VIAS

# exit status
PASS, OVER, UNREADABLE = 0, 1, 2


class Unreadable(Exception):
    pass


def layer_of(rule):
    return rule.split("_", 1)[1]


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise Unreadable(f"{path}: not a report database with categories and items")

    limits = {}
    for category in root.find("categories").iter("category"):
        found = re.search(r"= ([0-9.]+)\.$", (category.findtext("description") or "").strip())
        if found:
            limits[category.findtext("name")] = float(found.group(1))
    missing = sorted(set(RATIO_KEY) - set(limits))
    if missing:
        raise Unreadable(f"{path}: no limit given for {', '.join(missing)}")

    # markers with a ratio, markers of rules that carry none, and items that could not be read
    judged, other, unparsed = [], [], []
    rules = {category.findtext("name") for category in root.find("categories").iter("category")}
    for number, item in enumerate(root.find("items").iter("item")):
        rule = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            shape = re.fullmatch(r"polygon: \((.*)\)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif shape:
                polygon = [tuple(map(float, point.split(","))) for point in shape.group(1).split(";")]
        marker = {"number": number, "rule": rule, "cell": item.findtext("cell"), "polygon": polygon}
        key = RATIO_KEY.get(rule)
        if key is None and rule in rules:
            other.append(marker)
        elif key is None or key not in values or not polygon:
            marker["values"] = sorted(values)
            unparsed.append(marker)
        else:
            marker["ratio"] = values[key]
            marker["limit"] = limits[rule]
            judged.append(marker)
    # one placement of each cell in its parent, enough to find a marker in the top
    placements = {}
    for cell in root.find("cells").iter("cell") if root.find("cells") is not None else []:
        ref = cell.find("references/ref")
        if ref is not None:
            placements[cell.findtext("name")] = (ref.findtext("parent"), ref.findtext("trans"))
    return root.findtext("top-cell"), judged, other, unparsed, placements


# rotation and mirror codes of a report's transformations
ORIENTATIONS = {
    "r0": (1, 0, 0, 1), "r90": (0, -1, 1, 0), "r180": (-1, 0, 0, -1), "r270": (0, 1, -1, 0),
    "m0": (1, 0, 0, -1), "m45": (0, 1, 1, 0), "m90": (-1, 0, 0, 1), "m135": (0, -1, -1, 0),
}


def in_top(cell, x, y, top, placements):
    """Location in the top cell, or None where the cell has no path to it."""
    while cell != top:
        if cell not in placements:
            return None
        parent, trans = placements[cell]
        found = re.fullmatch(r"(\w+) \*([0-9.]+) (-?[0-9.]+),(-?[0-9.]+)", trans or "")
        if not found or found.group(1) not in ORIENTATIONS:
            return None
        xx, xy, yx, yy = ORIENTATIONS[found.group(1)]
        scale = float(found.group(2))
        x, y = (scale * (xx * x + xy * y) + float(found.group(3)),
                scale * (yx * x + yy * y) + float(found.group(4)))
        cell = parent
    return x, y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--margin", type=float, default=1.1)
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    try:
        top, judged, other, unparsed, placements = read_report(args.report)
    except Unreadable as error:
        print(f"antenna: FAIL, {error}")
        return UNREADABLE

    # a gate is marked again on each layer above the first one it breaks
    gates = {}
    for marker in judged:
        xs = [x for x, _ in marker["polygon"]]
        ys = [y for _, y in marker["polygon"]]
        where = (marker["cell"], (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        marker["over"] = marker["ratio"] > marker["limit"] * args.margin
        gate = gates.setdefault(where, {"worst": marker, "first": marker})
        if marker["ratio"] > gate["worst"]["ratio"]:
            gate["worst"] = marker
        if LAYERS.index(layer_of(marker["rule"])) < LAYERS.index(layer_of(gate["first"]["rule"])):
            gate["first"] = marker
    over = [marker for marker in judged if marker["over"]]
    gates_over = [gate for gate in gates.values() if gate["worst"]["over"]]

    print(f"antenna: {args.report}, top cell {top}")
    print(f"antenna: {len(judged) + len(other) + len(unparsed)} markers, {len(judged)} with a ratio on "
          f"{len(gates)} gates, {len(over)} over the limit times {args.margin} on {len(gates_over)} gates, "
          f"{len(other)} of rules without a ratio, {len(unparsed)} unparsed")

    rules = {}
    for marker in judged + other:
        counts = rules.setdefault(marker["rule"], {"markers": 0, "over": 0, "limit": marker.get("limit")})
        counts["markers"] += 1
        counts["over"] += marker.get("over", True)
    for rule in sorted(rules):
        limit = rules[rule]["limit"]
        print(f"  {rule:18s} limit {limit if limit else '-':>7}  markers {rules[rule]['markers']:6d}  "
              f"failing {rules[rule]['over']:6d}")

    # a marker in a cell placed more than once is shown at its first placement
    worst = sorted(gates.items(), key=lambda entry: -entry[1]["worst"]["ratio"])[:args.show]
    if worst:
        print(f"  {'ratio':>9s} {'x um':>10s} {'y um':>10s}  {'first layer':12s} {'worst rule':18s} cell")
    for (cell, x, y), gate in worst:
        where = in_top(cell, x, y, top, placements)
        place = f"{where[0]:10.3f} {where[1]:10.3f}" if where else f"{x:10.3f} {y:10.3f}"
        print(f"  {gate['worst']['ratio']:9.1f} {place}  {layer_of(gate['first']['rule']):12s} "
              f"{gate['worst']['rule']:18s} {cell}{'' if where else ' (in its own coordinates)'}"
              f"{'  over' if gate['worst']['over'] else ''}")
    for marker in other[:args.show]:
        corner = "an unknown place"
        if marker["polygon"]:
            corner = " ".join(f"{min(values):.3f}" for values in zip(*marker["polygon"]))
        print(f"  {marker['rule']} at {corner} in {marker['cell']}, a rule without a ratio")
    for marker in unparsed[:args.show]:
        print(f"  unparsed item {marker['number']}: rule {marker['rule'] or '?'} in {marker['cell']}, "
              f"values {', '.join(marker['values']) or 'none'}")

    if unparsed:
        print(f"antenna: FAIL, {len(unparsed)} markers could not be judged")
        return UNREADABLE
    if over or other:
        print(f"antenna: FAIL, {len(gates_over)} gates over the limit times {args.margin}, "
              f"{len(other)} markers of rules without a ratio")
        return OVER
    print("antenna: PASS")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
