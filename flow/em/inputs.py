"""Power table and source points for the grid's current analysis of one level.

The instance powers of sign-off's power run are scaled so that their sum is
the level's window power times EM_POWER_FACTOR. The sources are the
TopMetal2 taps at the top, and at the slice the points where the top's
TopVia2 stacks land on the slice's TopMetal1 straps.
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"em: FAIL {message}")
    sys.exit(1)


def read_window_power(report):
    if not report.is_file():
        fail(f"no power result {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw")
    return figures["power_mw"] * 1e-3


def read_instances(table):
    if not table.is_file():
        fail(f"no instance power table {table}")
    powers = {}
    with table.open() as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"{table} has an unknown header")
        column = header.index("total_w")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                powers[fields[0]] = float(fields[column])
            except (IndexError, ValueError):
                fail(f"{table} line {number} is not read: {line.strip()}")
    if not powers:
        fail(f"{table} lists no instance")
    return powers


def def_vias(text):
    """Cut layer and the smaller extent (um) of the cut array of every via the DEF defines."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", entry)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        if not (name and layers and cut and spacing and rowcol):
            continue
        rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
        height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
        vias[name.group(1)] = (layers.group(2), min(width, height))
    return vias


def die_size(layout):
    if not layout.is_file():
        fail(f"no layout {layout}")
    with layout.open() as file:
        for line in file:
            found = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if found:
                return int(found.group(1)), int(found.group(2))
    fail(f"{layout} has no DIEAREA from the origin")


def slice_landings(top_def, slice_def, nets):
    """TopVia2 stacks of the top's grid over each slice, in the slice's own frame."""
    slice_width, slice_height = die_size(slice_def)
    if not top_def.is_file():
        fail(f"no top layout {top_def}, whose TopVia2 stacks feed the slice")
    text = top_def.read_text()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    vias = def_vias(text)
    slices = re.findall(r"^\s+- (\S+) hdm_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not slices:
        fail(f"{top_def} places no hdm_slice")
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    landings = {}
    for net in nets:
        body = re.search(rf"^\s+- {net} .*?;\s*$", special, re.S | re.M)
        if not body:
            fail(f"{top_def} has no special net {net}")
        points = set()
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", body.group(0)):
            if via not in vias or vias[via][0] != "TopVia2":
                continue
            for name, x0, y0, orient in slices:
                if orient != "N":
                    fail(f"{name} is placed {orient}; only N is mapped to the slice's frame")
                dx, dy = int(x) - int(x0), int(y) - int(y0)
                if 0 <= dx <= slice_width and 0 <= dy <= slice_height:
                    points.add((dx / dbu, dy / dbu, vias[via][1] / dbu))
        if not points:
            fail(f"no TopVia2 stack of {net} lands on a slice in {top_def}")
        landings[net] = sorted(points)
    return landings


def top_taps(power_toml, nets, size):
    if not power_toml.is_file():
        fail(f"no tap list {power_toml}")
    sources = tomllib.loads(power_toml.read_text()).get("power", {}).get("sources", {})
    taps = {}
    for net in nets:
        points = sources.get(net)
        if not points:
            fail(f"{power_toml} gives no taps for {net}")
        for layer, *_ in points:
            if layer != "TopMetal2":
                fail(f"a tap of {net} is on {layer}, not TopMetal2")
        taps[net] = [(x, y, size) for _, x, y in points]
    return taps


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["slice", "top"], required=True)
parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder of the level")
parser.add_argument("--slice-signoff", type=Path, help="the slice's sign-off output folder, for the top")
parser.add_argument("--top-def", type=Path, help="the top's final DEF, for the slice's sources")
parser.add_argument("--slice-def", type=Path, help="the slice's final DEF, for its outline")
parser.add_argument("--taps", type=Path, help="the top's tap list")
parser.add_argument("--tap-size", type=float, default=10.0)
parser.add_argument("--factor", type=float, required=True)
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--nets", nargs="+", required=True)
parser.add_argument("--grounds", nargs="+", default=["VSS"])
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

window = read_window_power(args.signoff / "report.json")
powers = read_instances(args.signoff / "power" / "instances.tsv")
if args.level == "top":
    slice_power = read_window_power(args.slice_signoff / "report.json")
    blocks = [name for name in powers if re.fullmatch(r"u_slice\d+", name)]
    if len(blocks) != 4:
        fail(f"the top's power table lists {len(blocks)} slices, not 4")
    for name in blocks:
        powers[name] = slice_power

negative = {name: watts for name, watts in powers.items() if watts < 0}
for name in negative:
    powers[name] = 0.0
listed = sum(powers.values())
if listed <= 0:
    fail("the power table sums to nothing")
scale = args.factor * window / listed

args.out.mkdir(parents=True, exist_ok=True)
with (args.out / "power.tsv").open("w") as file:
    file.write("instance\twatts\n")
    for name, watts in powers.items():
        file.write(f"{name}\t{watts * scale:.6e}\n")

if args.level == "top":
    sources = top_taps(args.taps, args.nets, args.tap_size)
else:
    sources = slice_landings(args.top_def, args.slice_def, args.nets)
for net, points in sources.items():
    volts = 0.0 if net in args.grounds else args.volts
    with (args.out / f"{net}.vsrc").open("w") as file:
        for x, y, size in points:
            file.write(f"{x:.3f},{y:.3f},{size:.3f},{volts}\n")

blocks = [name for name in powers if re.fullmatch(r"u_slice\d+", name)] if args.level == "top" else []
blocks_w = sum(powers[name] for name in blocks) * scale
summary = {
    "window_w": window,
    "all_w": listed * scale,
    "blocks_w": blocks_w,
    "cells_w": listed * scale - blocks_w,
    "factor": args.factor,
    "listed_w": listed,
    "scale": scale,
    "scaled_w": listed * scale,
    "negative_set_to_zero": len(negative),
    "sources": {net: len(points) for net, points in sources.items()},
}
if args.level == "top":
    summary["slice_w"] = slice_power
(args.out / "power.json").write_text(json.dumps(summary, indent=1) + "\n")
print(f"em: window {window * 1e3:.2f} mW x {args.factor} = {listed * scale * 1e3:.2f} mW "
      f"(table {listed * 1e3:.2f} mW, scale {scale:.4f}, {len(negative)} negative set to 0); "
      + ", ".join(f"{net} {len(points)} sources" for net, points in sources.items()))
