#!/usr/bin/env python3
"""Split two OpenSTA reports of one setup path into their terms, stage by stage.

The older report may lack input pins, in which case its stage delay holds the
wire into the stage's input as well. With --def, --synth and --lef the newer
path is also placed (cell origins from the DEF) and held against the
synthesized netlist, and the cells inside the path's bounding box are counted.
"""
import argparse
import re
import sys

LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
TERM = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack")


def read_report(path):
    """Launch clock, data and capture pins, and the closing terms."""
    sections = {"launch": [], "data": [], "capture": []}
    terms = {}
    part = "launch"
    seen_edge = 0
    with open(path) as report:
        for text in report:
            if "clock clk (rise edge)" in text:
                seen_edge += 1
                if seen_edge == 2:
                    part = "capture"
                continue
            match = LINE.match(text)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                row = dict(pin=pin, cell=cell, edge=edge, delay=float(delay), time=float(time),
                           cap=float(cap) if cap else None, fanout=int(fanout) if fanout else None)
                if part == "launch" and pin.endswith("/Q"):
                    part = "data"
                sections[part].append(row)
                continue
            match = TERM.match(text)
            if match:
                terms[match.group(3)] = float(match.group(1))
                continue
            match = SLACK.match(text)
            if match:
                terms["slack"] = float(match.group(1))
    if seen_edge != 2 or not sections["data"] or "slack" not in terms:
        sys.exit(f"cannot split {path}")
    return sections, terms


def stages(rows):
    """One entry an output pin, with its cell delay and the wire into its input."""
    found = []
    wire = None
    for row in rows:
        name, pin = row["pin"].rsplit("/", 1)
        if row["fanout"] is None and row["cap"] is None:
            wire = row["delay"]
            continue
        found.append(dict(instance=name, cell=row["cell"], total=row["delay"] + (wire or 0.0) if wire is not None else row["delay"],
                          cell_delay=row["delay"] if wire is not None else None, wire=wire, cap=row["cap"],
                          fanout=row["fanout"], time=row["time"]))
        wire = None
    return found


def summary(path):
    sections, terms = read_report(path)
    launch_pin = sections["launch"][-1]
    capture_pin = sections["capture"][-1]
    data = sections["data"]
    clock_to_q = data[0]["delay"]
    arrival = data[-1]["time"]
    launch = launch_pin["time"]
    capture = capture_pin["time"] - 9.615
    chain = stages(data[1:])
    last_wire = None
    if data[-1]["fanout"] is None and data[-1]["cap"] is None:
        last_wire = data[-1]["delay"]
    return dict(launch=launch, capture=capture, credit=terms["clock reconvergence pessimism"],
                setup=-terms["library setup time"], clock_to_q=clock_to_q, flop=data[0]["cell"],
                data=arrival - data[0]["time"], chain=[stage for stage in chain if stage["fanout"] is not None],
                end_wire=last_wire, slack=terms["slack"], uncertainty=-terms["clock uncertainty"])


def read_def(path):
    components = {}
    unit = 1000.0
    inside = False
    with open(path) as layout:
        for text in layout:
            if text.startswith("UNITS DISTANCE MICRONS"):
                unit = float(text.split()[3])
            elif text.startswith("COMPONENTS"):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) / unit, int(match.group(4)) / unit)
    return components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for text in lef:
                words = text.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\(")
    with open(path) as netlist:
        for text in netlist:
            match = pattern.match(text)
            if match:
                cells[match.group(2).replace("\\", "")] = match.group(1)
    return cells


def kind(name, master):
    if master.startswith("sg13g2_decap"):
        return "decap"
    if master.startswith("sg13g2_fill"):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "antenna diode"
    if master.startswith("RM_"):
        return "SRAM"
    if name.startswith("reset_tree") or name == "rebuffer2088":
        return "reset tree"
    if name.startswith("spare"):
        return "spare"
    if name.startswith(("clkbuf", "clock_")):
        return "clock tree"
    if name.startswith("TAP") or "tap" in master:
        return "tap"
    if re.match(r"(rebuffer|split|fanout|load_slew|hold|input|output|wire|max_length|place)\d+", name):
        return "repair buffer"
    return "logic and flops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("older")
    parser.add_argument("newer")
    parser.add_argument("--labels", default="1.1,1.2")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--synth")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    old_label, new_label = args.labels.split(",")
    old, new = summary(args.older), summary(args.newer)

    # terms
    def clock_term(path):
        return path["launch"] - path["capture"] - path["credit"]
    rows = [
        ("launch latency", old["launch"], new["launch"], -1),
        ("capture latency", old["capture"], new["capture"], 1),
        ("reconvergence credit", old["credit"], new["credit"], 1),
        ("clock term", clock_term(old), clock_term(new), -1),
        ("clock to Q", old["clock_to_q"], new["clock_to_q"], -1),
        ("Q to D", old["data"], new["data"], -1),
        ("setup time", old["setup"], new["setup"], -1),
        ("slack", old["slack"], new["slack"], 1),
    ]
    print(f"{'term':24s} {old_label:>8s} {new_label:>8s} {'gain':>8s}")
    for label, before, after, sign in rows:
        print(f"{label:24s} {before:8.3f} {after:8.3f} {sign * (after - before):+8.3f}")
    print(f"launch flop: {old['flop']} / {new['flop']}")

    # stages
    old_chain = {stage["instance"]: stage for stage in old["chain"]}
    new_chain = {stage["instance"]: stage for stage in new["chain"]}
    print(f"\nstages after the flop: {old_label} {len(old['chain'])}, {new_label} {len(new['chain'])}")
    print(f"{'instance':14s} {'cell ' + old_label:18s} {'cell ' + new_label:18s} {'delay ' + old_label:>10s} {'wire+cell ' + new_label:>14s} {'wire':>6s} {'cap ' + old_label:>8s} {'cap ' + new_label:>8s}")
    order = [stage["instance"] for stage in old["chain"]]
    order += [name for name in new_chain if name not in old_chain]
    totals = {"old": 0.0, "new": 0.0, "wire": 0.0, "old_cap": 0.0, "new_cap": 0.0}
    shared = {"old": 0.0, "new": 0.0, "resized": 0, "resized_gain": 0.0, "same_gain": 0.0,
              "resized_old": 0.0, "resized_new": 0.0, "same_old": 0.0, "same_new": 0.0}
    for name in order:
        before, after = old_chain.get(name), new_chain.get(name)
        cells = (before["cell"] if before else "-", after["cell"] if after else "-")
        old_delay = f"{before['total']:.3f}" if before else "-"
        new_delay = f"{after['total']:.3f}" if after else "-"
        wire = f"{after['wire']:.3f}" if after and after["wire"] is not None else "-"
        old_cap = f"{before['cap']:.1f}" if before else "-"
        new_cap = f"{after['cap']:.1f}" if after else "-"
        print(f"{name:14s} {cells[0]:18s} {cells[1]:18s} {old_delay:>10s} {new_delay:>14s} {wire:>6s} {old_cap:>8s} {new_cap:>8s}")
        if before:
            totals["old"] += before["total"]
            totals["old_cap"] += before["cap"]
        if after:
            totals["new"] += after["total"]
            totals["new_cap"] += after["cap"]
            totals["wire"] += after["wire"] or 0.0
        if before and after:
            shared["old"] += before["total"]
            shared["new"] += after["total"]
            if before["cell"] != after["cell"]:
                shared["resized"] += 1
                shared["resized_gain"] += before["total"] - after["total"]
                shared["resized_old"] += before["total"]
                shared["resized_new"] += after["total"]
            else:
                shared["same_gain"] += before["total"] - after["total"]
                shared["same_old"] += before["total"]
                shared["same_new"] += after["total"]
    only_old = [name for name in old_chain if name not in new_chain]
    only_new = [name for name in new_chain if name not in old_chain]
    end_old = old["end_wire"] or 0.0
    end_new = new["end_wire"] or 0.0
    print(f"\nchain delay after Q: {old_label} {totals['old']:.3f}, {new_label} {totals['new']:.3f} (wire {totals['wire']:.3f} of it, and {end_new:.3f} into D)")
    print(f"stages on {old_label} only: {' '.join(only_old) or 'none'}, {sum(old_chain[n]['total'] for n in only_old):.3f} ns")
    print(f"stages on {new_label} only: {' '.join(only_new) or 'none'}, {sum(new_chain[n]['total'] for n in only_new):.3f} ns")
    print(f"stages on both: {len(old_chain) - len(only_old)}, {shared['old']:.3f} against {shared['new']:.3f} ns; "
          f"{shared['resized']} resized {shared['resized_old']:.3f} against {shared['resized_new']:.3f} (gain {shared['resized_gain']:+.3f}), "
          f"same cell {shared['same_old']:.3f} against {shared['same_new']:.3f} (gain {shared['same_gain']:+.3f})")
    print(f"net capacitance along the chain: {old_label} {totals['old_cap']:.1f} fF, {new_label} {totals['new_cap']:.1f} fF")

    if not (args.layout and args.synth and args.lef):
        return 0

    # placement and repair of the newer path
    components = read_def(args.layout)
    sizes = read_sizes(args.lef)
    synthesized = read_cells(args.synth)
    with open(args.newer) as report:
        text = report.read()
    launch_name = re.search(r"Startpoint: (\S+)", text).group(1)
    capture_name = re.search(r"Endpoint: (\S+)", text).group(1)
    chain_names = [launch_name] + [stage["instance"] for stage in new["chain"]] + [capture_name]
    points = []
    print(f"\n{'instance':32s} {'final cell':18s} {'synthesized':18s} {'x um':>9s} {'y um':>9s}")
    for name in chain_names:
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        points.append((x + width / 2, y + height / 2))
        print(f"{name:32s} {master:18s} {synthesized.get(name, 'inserted'):18s} {x:9.2f} {y:9.2f}")
    distance = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
    left, right = min(p[0] for p in points), max(p[0] for p in points)
    bottom, top = min(p[1] for p in points), max(p[1] for p in points)
    print(f"\nManhattan length along the path, cell centres: {distance:.1f} um over {len(points) - 1} hops")
    print(f"bounding box: x {left:.1f} to {right:.1f}, y {bottom:.1f} to {top:.1f} ({right - left:.1f} x {top - bottom:.1f} um)")
    # the scan swap turns every dfrbpq into its sdfrbpq twin, which is no resize
    resized = sum(1 for name in chain_names
                  if name in synthesized and synthesized[name] != components[name][0].replace("_sdfrbpq", "_dfrbpq"))
    inserted = sum(1 for name in chain_names if name not in synthesized)
    print(f"against synthesis: {inserted} inserted, {resized} resized of {len(chain_names)} cells")

    # crowding in the box
    box_area = (right - left) * (top - bottom)
    counts, areas = {}, {}
    for name, (master, x, y) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        centre_x, centre_y = x + width / 2, y + height / 2
        if not (left <= centre_x <= right and bottom <= centre_y <= top):
            continue
        group = kind(name, master)
        counts[group] = counts.get(group, 0) + 1
        areas[group] = areas.get(group, 0.0) + width * height
    print(f"\ncells with their centre in the box ({box_area:.0f} um2):")
    for group in sorted(counts, key=lambda g: -areas[g]):
        print(f"  {group:18s} {counts[group]:6d} {areas[group]:10.1f} um2 {100 * areas[group] / box_area:6.1f}%")
    active = sum(area for group, area in areas.items() if group not in ("decap", "fill", "antenna diode", "tap"))
    print(f"  utilization without decap, fill, taps and diodes: {100 * active / box_area:.1f}%; with everything: {100 * sum(areas.values()) / box_area:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
