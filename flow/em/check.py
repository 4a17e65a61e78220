"""Holds each resistor of the grid analysis to the kit's DC current limit.

Wires are matched to the grid's own shapes (or to a macro's supply pin) for
their width, vias to the grid's via arrays for their cut count, and the
TopMetal2 taps to the source squares. Anything that cannot be matched, read
or given a limit fails the check.
"""
import argparse
import csv
import json
import math
import sys
from collections import defaultdict
from pathlib import Path

CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
BUCKET = 20.0
TOLERANCE = 0.002
VIA_REACH = 5.0


class Failure(Exception):
    pass


def read_limits(path, scale):
    limits = {}
    with path.open() as file:
        rows = csv.DictReader(line for line in file if not line.startswith("#"))
        for row in rows:
            entry = {"kind": row["kind"]}
            for key in ("per_um", "narrow_um", "narrow_ma", "per_cut"):
                entry[key] = float(row[key]) * (scale if key in ("per_um", "narrow_ma", "per_cut") else 1) \
                    if row[key] else None
            limits[row["layer"]] = entry
    return limits


def metal_limit_ma(limits, layer, width):
    if layer not in limits or limits[layer]["kind"] != "metal" or limits[layer]["per_um"] is None:
        raise Failure(f"no current limit for metal layer {layer}")
    entry = limits[layer]
    if entry["narrow_um"] is not None and width <= entry["narrow_um"] + 1e-9:
        return entry["narrow_ma"]
    return entry["per_um"] * width


def cut_limit_ma(limits, layer):
    if layer not in limits or limits[layer]["per_cut"] is None:
        raise Failure(f"no current limit for cut layer {layer}")
    return limits[layer]["per_cut"]


class Boxes:
    """Boxes in microns, bucketed for point look-ups."""

    def __init__(self):
        self.boxes = []
        self.buckets = defaultdict(list)

    def add(self, box, payload):
        index = len(self.boxes)
        self.boxes.append((box, payload))
        x0, y0, x1, y1 = box
        for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.buckets[i, j].append(index)

    def at(self, x, y, grow=TOLERANCE):
        found = set()
        for i in range(math.floor((x - grow) / BUCKET), math.floor((x + grow) / BUCKET) + 1):
            for j in range(math.floor((y - grow) / BUCKET), math.floor((y + grow) / BUCKET) + 1):
                for index in self.buckets.get((i, j), ()):
                    (x0, y0, x1, y1), payload = self.boxes[index]
                    if x0 - grow <= x <= x1 + grow and y0 - grow <= y <= y1 + grow:
                        found.add(index)
        return found


def read_shapes(path):
    if not path.is_file():
        raise Failure(f"no shape file {path}")
    wires = defaultdict(Boxes)
    pins = defaultdict(Boxes)
    vias = defaultdict(Boxes)
    dbu = None
    with path.open() as file:
        for number, line in enumerate(file, 1):
            if line.startswith("# dbu"):
                dbu = float(line.split()[2])
                continue
            fields = line.split("\t")
            if len(fields) != 7 or dbu is None:
                raise Failure(f"{path} line {number} is not read: {line.strip()}")
            kind, layer = fields[0], fields[1]
            box = tuple(int(value) / dbu for value in fields[2:6])
            cuts = int(fields[6])
            if kind == "wire":
                wires[layer].add(box, None)
            elif kind == "pin":
                pins[layer].add(box, None)
            elif kind == "via" and layer != "unknown" and cuts > 0:
                vias[layer].add(box, cuts)
            else:
                raise Failure(f"{path} line {number}: a via without cuts")
    return wires, pins, vias


def width_across(boxes, x0, y0, x1, y1):
    """Width of the widest box that holds both ends, across the segment."""
    both = boxes.at(x0, y0) & boxes.at(x1, y1)
    if not both:
        return None
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    widths = []
    for index in both:
        bx0, by0, bx1, by1 = boxes.boxes[index][0]
        if x0 == x1 and y0 == y1:
            widths.append(min(bx1 - bx0, by1 - by0))
        else:
            widths.append(by1 - by0 if horizontal else bx1 - bx0)
    return max(widths)


def check_net(net, folder, limits, sources, source_layer, cell_pin_layer, hold_taps, expected_ma):
    wires, pins, vias = read_shapes(folder / f"{net}.shapes.tsv")
    path = folder / f"{net}.em.csv"
    if not path.is_file():
        raise Failure(f"no current file {path}")

    worst = {}
    via_current = defaultdict(float)
    via_cuts = {}
    squares = Boxes()
    for x, y, size in sources:
        squares.add((x - size / 2, y - size / 2, x + size / 2, y + size / 2), None)
    source_current = [0.0] * len(sources)
    counts = defaultdict(int)

    def record(group, layer, use, current_ma, where, detail):
        key = (group, layer)
        counts[key] += 1
        if key not in worst or use > worst[key]["use"]:
            worst[key] = {"use": use, "current_ma": current_ma, "where": where, "detail": detail}

    with path.open() as file:
        header = file.readline().strip()
        if header != "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current":
            raise Failure(f"{path} has an unknown header: {header}")
        rows = 0
        for number, line in enumerate(file, 2):
            fields = line.strip().split(",")
            try:
                layer0, layer1 = fields[0], fields[3]
                x0, y0, x1, y1 = float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5])
                current_ma = abs(float(fields[6])) * 1e3
                if len(fields) != 7 or not math.isfinite(current_ma):
                    raise ValueError
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number} is not read: {line.strip()}")
            rows += 1
            where = f"({x0:.2f}, {y0:.2f})"

            if layer0 != layer1:
                cut = CUT_BETWEEN.get((layer0, layer1)) or CUT_BETWEEN.get((layer1, layer0))
                if cut is None:
                    raise Failure(f"{path} line {number}: no cut layer joins {layer0} and {layer1}")
                mid_x, mid_y = (x0 + x1) / 2, (y0 + y1) / 2
                # the solver joins a via array to the nearest nodes of its two layers, which can lie a few
                # microns off the cuts, so the array nearest the piece's middle takes its current
                candidates = vias[cut].at(mid_x, mid_y, VIA_REACH)
                if not candidates:
                    raise Failure(f"{path} line {number}: no {cut} array of {net} at {where}")
                index = min(candidates, key=lambda i: (
                    (vias[cut].boxes[i][0][0] + vias[cut].boxes[i][0][2]) / 2 - mid_x) ** 2
                    + ((vias[cut].boxes[i][0][1] + vias[cut].boxes[i][0][3]) / 2 - mid_y) ** 2)
                via_current[cut, index] += current_ma
                via_cuts[cut, index] = vias[cut].boxes[index][1]
            else:
                width = width_across(wires[layer0], x0, y0, x1, y1)
                group = "grid"
                if width is None:
                    width = width_across(pins[layer0], x0, y0, x1, y1)
                    group = "macro pin"
                if width is None:
                    if layer0 != cell_pin_layer:
                        raise Failure(f"{path} line {number}: {layer0} piece at {where} lies on no shape of {net}")
                    # inside a cell's own supply pin, at least a minimum-width line
                    limit = limits[layer0]["narrow_ma"]
                    if limit is None:
                        raise Failure(f"no narrow-line limit for {layer0}")
                    record("cell pin", layer0, current_ma / limit, current_ma, where, f"limit {limit:.2f} mA")
                    continue
                limit = metal_limit_ma(limits, layer0, width)
                record(group, layer0, current_ma / limit, current_ma, where, f"width {width:.2f} um")

            inside0 = squares.at(x0, y0, 0) if layer0 == source_layer else set()
            inside1 = squares.at(x1, y1, 0) if layer1 == source_layer else set()
            for index in inside0 ^ inside1:
                source_current[index] += current_ma

    if rows == 0:
        raise Failure(f"{path} holds no resistor")

    for (cut, index), current_ma in via_current.items():
        cuts = via_cuts[cut, index]
        limit = cut_limit_ma(limits, cut) * cuts
        box = vias[cut].boxes[index][0]
        record("grid", cut, current_ma / limit, current_ma,
               f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})", f"{cuts} cuts")

    tap_rows = []
    for (tx, ty, size), current_ma in zip(sources, source_current):
        if current_ma <= 0:
            raise Failure(f"the source of {net} at ({tx:.2f}, {ty:.2f}) feeds no current")
        if hold_taps:
            limit = metal_limit_ma(limits, "TopMetal2", size)
            tap_rows.append({"x": tx, "y": ty, "current_ma": current_ma, "use": current_ma / limit})
            record("tap", "TopMetal2", current_ma / limit, current_ma, f"({tx:.2f}, {ty:.2f})",
                   f"whole tap into one {size:g} um strap")
    fed = sum(source_current)
    if abs(fed - expected_ma) > 0.01 * expected_ma:
        raise Failure(f"the sources of {net} feed {fed:.3f} mA, not the {expected_ma:.3f} mA that its load draws")

    return {"resistors": rows, "worst": worst, "counts": counts, "taps": tap_rows, "fed_ma": fed}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--limit-scale", type=float, default=1.0)
    parser.add_argument("--taps", action="store_true", help="hold the source squares as the TopMetal2 taps")
    parser.add_argument("--source-layer", required=True, help="the layer that the sources feed")
    parser.add_argument("--cell-pin-layer", default="Metal1", help="the layer of the cells' supply pins")
    parser.add_argument("--loads", nargs="+", required=True, help="NET=cells, NET=blocks or NET=all: what each net feeds")
    parser.add_argument("--volts", type=float, required=True)
    args = parser.parse_args()

    report_lines = []
    summary = {"level": args.level, "limit_scale": args.limit_scale, "nets": {}}
    failed = False
    try:
        limits = read_limits(args.limits, args.limit_scale)
        power = json.loads((args.folder / "power.json").read_text())
        loads = dict(entry.split("=") for entry in args.loads)
        for net in args.nets:
            sources = []
            for line in (args.folder / f"{net}.vsrc").read_text().splitlines():
                x, y, size, _ = (float(value) for value in line.split(","))
                sources.append((x, y, size))
            if not sources:
                raise Failure(f"no source for {net}")
            expected_ma = power[f"{loads[net]}_w"] / args.volts * 1e3
            result = check_net(net, args.folder, limits, sources, args.source_layer, args.cell_pin_layer, args.taps,
                               expected_ma)
            summary["nets"][net] = {
                "resistors": result["resistors"],
                "fed_ma": result["fed_ma"],
                "load_ma": expected_ma,
                "worst": {f"{group}/{layer}": value for (group, layer), value in result["worst"].items()},
                "taps": result["taps"],
            }
            for (group, layer), value in sorted(result["worst"].items()):
                over = value["use"] > 1.0
                failed |= over
                report_lines.append(
                    f"{'FAIL' if over else 'pass'} {args.level:5} {net:6} {group:9} {layer:9} "
                    f"{value['use'] * 100:7.2f} %  {value['current_ma']:9.4f} mA  at {value['where']}  "
                    f"{value['detail']}  ({result['counts'][group, layer]} pieces)")
    except Failure as error:
        report_lines.append(f"FAIL em: {error}")
        failed = True
    except (OSError, KeyError, ValueError) as error:
        report_lines.append(f"FAIL em: {type(error).__name__}: {error}")
        failed = True

    summary["failed"] = failed
    (args.folder / "em.json").write_text(json.dumps(summary, indent=1) + "\n")
    (args.folder / "em.rpt").write_text("\n".join(report_lines) + "\n")
    print("\n".join(report_lines))
    print(f"em {args.level}: {'FAILED' if failed else 'every piece within its limit'}"
          + (f" (limits x {args.limit_scale:g})" if args.limit_scale != 1.0 else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
