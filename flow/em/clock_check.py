"""RMS current of the clock trunks against the DC limit of their metal.

Each edge moves the net's charge C V within the driver's transition time t,
as a triangle, and there are two edges a period:
I_rms = C V sqrt(8 f / (3 t)). Holding it to the DC limit is the team's
own conservative rule, since the kit gives no RMS limit.
"""
import argparse
import csv
import math
import re
import sys
from pathlib import Path

from check import Failure, cut_limit_ma, metal_limit_ma, read_limits


def routing_widths(tech_lef):
    widths = {}
    for block in re.findall(r"^LAYER (\S+)(.*?)^END \1", tech_lef.read_text(), re.S | re.M):
        name, body = block
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = float(width.group(1))
    return widths


def tech_vias(tech_lef):
    """Cut layer and cut count of each via that the technology LEF defines."""
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)(.*?)^\s*END\s+\1\b", tech_lef.read_text(),
                                 re.S | re.M | re.I):
        layers = re.split(r"^\s*LAYER\s+", body, flags=re.M)[1:]
        for part in layers:
            layer = part.split()[0]
            if layer.startswith("Via") or layer.startswith("TopVia") or layer == "Cont":
                vias[name] = (layer, len(re.findall(r"\bRECT\b", part)))
    return vias


def routed_pieces(layout, names):
    """Metal layers of the wires and names of the vias of the named nets, from the DEF's NETS section."""
    pieces = {name: (set(), set()) for name in names}
    current = None
    in_nets = False
    with layout.open() as file:
        for line in file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s+- (\S+) ", line)
            if start:
                current = start.group(1) if start.group(1) in pieces else None
            if not current:
                continue
            for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (.*?)(?=\bNEW\b|$)", line):
                if re.search(r"\([^)]*\)\s*\(", rest):
                    pieces[current][0].add(layer)
                via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", rest.strip())
                if via and via.group(1) not in ("RECT", "MASK"):
                    pieces[current][1].add(via.group(1))
    return pieces


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--trunks", type=Path, required=True)
parser.add_argument("--def", dest="layout", type=Path, required=True)
parser.add_argument("--tech-lef", type=Path, required=True)
parser.add_argument("--limits", type=Path, required=True)
parser.add_argument("--limit-scale", type=float, default=1.0)
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

lines = []
failed = False
over = False
try:
    limits = read_limits(args.limits, args.limit_scale)
    widths = routing_widths(args.tech_lef)
    if not args.trunks.is_file():
        raise Failure(f"no trunk table {args.trunks}")
    with args.trunks.open() as file:
        trunks = list(csv.DictReader(file, delimiter="\t"))
    if not trunks:
        raise Failure(f"{args.trunks} lists no trunk net")
    vias = tech_vias(args.tech_lef)
    pieces = routed_pieces(args.layout, [row["net"] for row in trunks])
    for row in trunks:
        capacitance = float(row["capacitance_pf"]) * 1e-12
        slew = float(row["slew_ns"]) * 1e-9
        frequency = 1 / (float(row["period_ns"]) * 1e-9)
        if capacitance <= 0 or slew <= 0:
            raise Failure(f"trunk net {row['net']} has no capacitance or no slew")
        rms_ma = capacitance * args.volts * math.sqrt(8 * frequency / (3 * slew)) * 1e3
        metals, net_vias = pieces[row["net"]]
        if not metals:
            raise Failure(f"trunk net {row['net']} has no routed wire in {args.layout}")
        limits_ma = []
        for layer in sorted(metals):
            if layer not in widths:
                raise Failure(f"no default width for {layer}")
            limits_ma.append((layer, f"width {widths[layer]:.2f} um", metal_limit_ma(limits, layer, widths[layer])))
        for via in sorted(net_vias):
            if via not in vias:
                raise Failure(f"via {via} of {row['net']} is not in the technology LEF")
            cut, cuts = vias[via]
            limits_ma.append((via, f"{cuts} cut", cut_limit_ma(limits, cut) * cuts))
        for piece, detail, limit in limits_ma:
            use = rms_ma / limit
            over |= use > 1.0
            lines.append(f"{'over' if use > 1.0 else 'within'} {args.level:5} {row['clock']:5} {row['net']:22} "
                         f"{piece:9} {use * 100:6.1f} %  {rms_ma:.4f} mA rms  (C {capacitance * 1e12:.4f} pF, "
                         f"t {slew * 1e9:.4f} ns, f {frequency / 1e6:.1f} MHz, {detail}, limit {limit:.2f} mA)")
except (Failure, OSError, KeyError, ValueError) as error:
    lines.append(f"FAIL em: {error}")
    failed = True

args.out.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if failed:
    print(f"em {args.level} clock trunks: FAILED")
elif over:
    print(f"em {args.level} clock trunks: over the team's RMS rule, reported only")
else:
    print(f"em {args.level} clock trunks: within the team's RMS rule")
sys.exit(1 if failed else 0)
