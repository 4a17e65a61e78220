#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CELL_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SRAM_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"]
PATH_CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
PATH_REPORTS = [
    (level, mode, check)
    for level in ("hdm_slice", "hdm_top")
    for mode in ("func", "shift")
    for check in ("setup", "hold")
]

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")


class ViewError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing view {path}")
    return path


def view_pairs():
    cells = os.path.join(kit, "sg13g2_stdcell")
    srams = os.path.join(kit, "sg13g2_sram")
    pairs = {
        "tech_lef": (f"{platform}/lef/sg13g2_tech.lef", f"{cells}/lef/sg13g2_tech.lef"),
        "cell_lef": (f"{platform}/lef/sg13g2_stdcell.lef", f"{cells}/lef/sg13g2_stdcell.lef"),
        "sram_lef": (f"{platform}/lef/{SRAM}.lef", f"{srams}/lef/{SRAM}.lef"),
        "cell_gds": (f"{platform}/gds/sg13g2_stdcell.gds", f"{cells}/gds/sg13g2_stdcell.gds"),
        "sram_gds": (f"{platform}/gds/{SRAM}.gds", f"{srams}/gds/{SRAM}.gds"),
        "cell_v": (f"{platform}/verilog/sg13g2_stdcell.v", f"{cells}/verilog/sg13g2_stdcell.v"),
        "cell_udp": (None, f"{cells}/verilog/sg13g2_udp.v"),
        "sram_v": (f"{platform}/verilog/{SRAM}.v", f"{srams}/verilog/{SRAM}.v"),
    }
    for corner in CELL_CORNERS:
        pairs[f"cell_lib_{corner}"] = (
            f"{platform}/lib/sg13g2_stdcell_{corner}.lib",
            f"{cells}/lib/sg13g2_stdcell_{corner}.lib",
        )
    for corner in SRAM_CORNERS:
        pairs[f"sram_lib_{corner}"] = (
            f"{platform}/lib/{SRAM}_{corner}.lib",
            f"{srams}/lib/{SRAM}_{corner}.lib",
        )
    for pair in pairs.values():
        for path in pair:
            if path:
                need(path)
    return pairs


# liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = []
        self.groups = []

    def attr(self, name, default=None):
        for key, value in self.attrs:
            if key == name:
                return value
        return default


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    pending, start = "", 0
    for number, line in enumerate(text.split("\n"), 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        for match in TOKEN.finditer(pending + line):
            yield match.group(0), start
        pending = ""


def parse_liberty(path):
    tokens = list(tokenize(open(need(path), errors="replace").read()))
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise ViewError(f"{path}:{line}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position][0]
        if expected and token != expected:
            fail(f"expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def arguments():
        take("(")
        values = []
        current = []
        while peek() != ")":
            token = take()
            if token == ",":
                values.append(" ".join(current))
                current = []
            elif token in "{};":
                fail(f"'{token}' inside an argument list")
            else:
                current.append(token.strip('"'))
        take(")")
        if current or values:
            values.append(" ".join(current))
        return values

    def body(group):
        take("{")
        while peek() != "}":
            if peek() is None:
                fail(f"group {group.kind} ({', '.join(group.args)}) from line {group.line} is not closed")
            name = take()
            if name in "(){}:;,":
                fail(f"unexpected '{name}' in group {group.kind}")
            if peek() == ":":
                # the SRAM views end some attributes with the line instead of ';'
                line = tokens[position][1]
                take(":")
                value = []
                while peek() != ";" and position < len(tokens) and tokens[position][1] == line:
                    if peek() in ("{", "}"):
                        fail(f"attribute {name} is not ended by ';'")
                    value.append(take().strip('"'))
                if not value:
                    fail(f"attribute {name} has no value")
                if peek() == ";":
                    take(";")
                group.attrs.append((name, " ".join(value)))
            elif peek() == "(":
                line = tokens[position][1]
                args = arguments()
                if peek() == "{":
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take(";")
                    group.attrs.append((name, tuple(args)))
            else:
                fail(f"attribute {name} has neither a value nor arguments")
        take("}")

    if take() != "library":
        fail("the file does not start with a library group")
    library = Group("library", arguments(), tokens[0][1])
    body(library)
    if position != len(tokens):
        fail("text after the library group")
    return library


IDENTITY = {
    "timing": ("related_pin", "timing_type", "timing_sense", "when", "related_output_pin"),
    "internal_power": ("related_pin", "when", "related_pg_pin"),
    "leakage_power": ("when", "related_pg_pin"),
}
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
          "fall_constraint", "rise_power", "fall_power", "power"}


def child_key(group):
    if group.kind in IDENTITY:
        parts = [group.attr(name, "") for name in IDENTITY[group.kind]]
        return f"{group.kind}({','.join(parts)})"
    if group.kind in TABLES:
        return group.kind
    return f"{group.kind}({','.join(group.args)})"


# every attribute of a group as path -> value, with repeated groups numbered
def flatten(group, prefix="", into=None):
    into = {} if into is None else into
    for name, value in group.attrs:
        key = f"{prefix}{name}"
        while key in into:
            key += "+"
        into[key] = value
    seen = {}
    for child in group.groups:
        key = child_key(child)
        seen[key] = seen.get(key, 0) + 1
        if seen[key] > 1:
            key += f"#{seen[key]}"
        flatten(child, f"{prefix}{key}/", into)
    return into


def numbers(value):
    text = " ".join(value) if isinstance(value, tuple) else value
    try:
        return [float(word) for word in re.split(r"[\s,]+", text.strip()) if word]
    except ValueError:
        return None


def same(old, new):
    if old == new:
        return True
    old_numbers, new_numbers = numbers(old), numbers(new)
    if old_numbers is None or new_numbers is None or len(old_numbers) != len(new_numbers):
        return False
    return all(abs(a - b) <= 1e-12 * max(abs(a), abs(b), 1e-30) for a, b in zip(old_numbers, new_numbers))


def notation(expression):
    expression = re.sub(r"(\w+)'", r"!\1", str(expression))
    return expression.replace("&&", "&").replace("||", "|").replace(" ", "")


def category(key):
    parts = key.split("/")
    leaf = parts[-1].rstrip("+")
    if any(part in ("cell_rise", "cell_fall") for part in parts):
        return "delay"
    if any(part in ("rise_transition", "fall_transition") for part in parts):
        return "transition"
    if any(part in ("rise_constraint", "fall_constraint") for part in parts):
        return "constraint"
    if any(part.startswith("internal_power") for part in parts):
        return "power"
    if leaf == "cell_leakage_power" or any(part.startswith("leakage_power") for part in parts):
        return "leakage"
    if parts[-2:-1] and parts[-2].startswith("pin(") and re.fullmatch(r"(rise_|fall_)?capacitance(_range)?", leaf):
        return "capacitance"
    return "other"


CATEGORIES = ["delay", "transition", "constraint", "power", "capacitance", "leakage", "other"]


def cells_of(library):
    return {group.args[0]: group for group in library.groups if group.kind == "cell"}


def table(group, kind):
    for child in group.groups:
        if child.kind == kind:
            rows = numbers(child.attr("values"))
            first = numbers(child.attr("index_1", ()))
            second = numbers(child.attr("index_2", ()))
            if rows is None or first is None:
                raise ViewError(f"table {kind} on line {child.line} cannot be read")
            if second:
                rows = [rows[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
            else:
                rows = [[value] for value in rows]
                second = [0.0]
            return first, second, rows
    return None


def nearest(axis, value):
    return min(range(len(axis)), key=lambda index: abs(axis[index] - value))


def compare_cell_library(old_path, new_path):
    old, new = parse_liberty(old_path), parse_liberty(new_path)
    old_cells, new_cells = cells_of(old), cells_of(new)
    changed = {name: set() for name in CATEGORIES}
    other_kinds = {}
    capacitance = []
    ranges = {"upper": [], "lower": []}
    for name in sorted(set(old_cells) & set(new_cells)):
        old_flat, new_flat = flatten(old_cells[name]), flatten(new_cells[name])
        for key in set(old_flat) | set(new_flat):
            if key not in old_flat or key not in new_flat or not same(old_flat[key], new_flat[key]):
                kind = category(key)
                changed[kind].add(name)
                if kind == "other":
                    leaf = key.split("/")[-1].rstrip("+")
                    state = "added" if key not in old_flat else "removed" if key not in new_flat else "changed"
                    if state == "changed" and notation(old_flat[key]) == notation(new_flat[key]):
                        state = "rewritten"
                    other_kinds.setdefault(f"{leaf} {state}", set()).add(name)
                elif kind == "capacitance" and key.endswith("/capacitance"):
                    before, after = float(old_flat[key]), float(new_flat[key])
                    capacitance.append((after / before - 1.0, name))
                elif kind == "capacitance" and key.endswith("_capacitance_range") and key in old_flat and key in new_flat:
                    before, after = numbers(old_flat[key]), numbers(new_flat[key])
                    if before and after and min(before) > 0:
                        ranges["lower"].append((min(after) / min(before) - 1.0, name))
                        ranges["upper"].append((max(after) / max(before) - 1.0, name))

    # delay at the middle of each table, every arc of every cell
    ratios = []
    entries = []
    for name in sorted(set(old_cells) & set(new_cells)):
        for pin, old_timing, new_timing in matching_arcs(old_cells[name], new_cells[name]):
            for kind in ("cell_rise", "cell_fall"):
                old_table, new_table = table(old_timing, kind), table(new_timing, kind)
                if not old_table or not new_table:
                    continue
                row, column = len(old_table[0]) // 2, len(old_table[1]) // 2
                before, after = old_table[2][row][column], new_table[2][row][column]
                if before > 0:
                    ratios.append((after / before - 1.0, name))
                for old_row, new_row in zip(old_table[2], new_table[2]):
                    for before, after in zip(old_row, new_row):
                        if before > 0:
                            entries.append((after / before - 1.0, name))
    header = {key: (old.attr(key), new.attr(key)) for key in ("revision", "date")}
    return {
        "header": header,
        "changed": changed,
        "added": sorted(set(new_cells) - set(old_cells)),
        "removed": sorted(set(old_cells) - set(new_cells)),
        "ratios": ratios,
        "entries": entries,
        "capacitance": capacitance,
        "ranges": ranges,
        "other_kinds": other_kinds,
        "cells": len(old_cells),
        "libraries": (old_cells, new_cells),
    }


def pin_groups(cell):
    return {group.args[0]: group for group in cell.groups if group.kind == "pin"}


def matching_arcs(old_cell, new_cell):
    old_pins, new_pins = pin_groups(old_cell), pin_groups(new_cell)
    for pin in sorted(set(old_pins) & set(new_pins)):
        new_by_key = {child_key(group): group for group in new_pins[pin].groups if group.kind == "timing"}
        for group in old_pins[pin].groups:
            if group.kind == "timing" and child_key(group) in new_by_key:
                yield pin, group, new_by_key[child_key(group)]


# worst paths of the sign-off reports

def take_paths(signoff_dir, out):
    lines = [
        "# worst path of each sign-off timing report of the release 1.2 clean build, from the",
        "# report named on each == line, written by make view-paths; only the lines that",
        "# make view-diff reads are kept",
    ]
    for level, mode, check in PATH_REPORTS:
        corner = PATH_CORNERS[check]
        report = os.path.join(signoff_dir, level, "timing", mode, corner, f"{check}.rpt")
        worst = None
        block = []
        for line in open(need(report)):
            line = line.rstrip("\n")
            if line.startswith("Startpoint:"):
                block = []
            block.append(line)
            match = re.match(r"\s+(-?[0-9.]+)\s+slack \(", line)
            if match and (worst is None or float(match.group(1)) < worst[0]):
                worst = (float(match.group(1)), block)
        if worst is None:
            raise ViewError(f"no path in {report}")
        lines.append(f"== {level} {mode} {corner} {check} {report}")
        for line in worst[1]:
            if (line.startswith(("Startpoint:", "Endpoint:", "Path Group:"))
                    or re.search(r"\((sg13g2_\w+|RM_\w+|in|out)\)$", line)
                    or re.search(r"(data arrival time|library (setup|hold|recovery|removal) time|slack \()", line)):
                lines.append(line)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


ROW = re.compile(r"\s*(?:\d+\s+([0-9.]+)\s+)?([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\w+)\)$")


def read_paths(path):
    paths = []
    for line in open(need(path)):
        line = line.rstrip("\n")
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("== "):
            words = line.split()
            paths.append({"level": words[1], "mode": words[2], "corner": words[3], "check": words[4],
                          "stages": [], "arrived": False, "library": None, "slack": None})
            continue
        if not paths:
            raise ViewError(f"{path}: report line before the first == line")
        current = paths[-1]
        match = ROW.match(line)
        if match:
            load, slew, _, delay, edge, name, cell = match.groups()
            current["stages"].append({"load": float(load) if load else None, "slew": float(slew),
                                      "delay": float(delay), "edge": edge, "pin": name.split("/")[-1],
                                      "cell": cell, "captured": current["arrived"]})
        elif "data arrival time" in line:
            current["arrived"] = True
        elif "library" in line:
            current["library"] = float(line.split()[0])
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
    for current in paths:
        launch = [stage for stage in current["stages"] if not stage["captured"]]
        to_register = bool(launch) and launch[-1]["cell"] not in ("in", "out")
        if not launch or current["slack"] is None or (to_register and current["library"] is None):
            raise ViewError(f"{path}: path {current['level']} {current['mode']} {current['check']} is incomplete")
    return paths


# one row a cell type and corner: the stage with the largest delay, read at
# the table point nearest its input slew and load
def path_cells(paths):
    stages = {}
    for current in paths:
        corner = current["corner"]
        previous = None
        for stage in current["stages"]:
            if stage["cell"].startswith("sg13g2_") and stage["load"] is not None and previous is not None:
                key = (stage["cell"], corner)
                entry = dict(stage, input_slew=previous["slew"])
                known = stages.get(key, {})
                if known.get("delay") is None or entry["delay"] > known["delay"]:
                    if "check" in known:
                        entry["check"] = known["check"]
                    stages[key] = entry
            previous = stage
        launch = [stage for stage in current["stages"] if not stage["captured"]]
        capture = [stage for stage in current["stages"] if stage["captured"]]
        # a path under set_max_delay has no capture clock, so its check is not read
        if not capture:
            continue
        data, clock = launch[-1], capture[-1]
        if data["cell"].startswith("sg13g2_"):
            key = (data["cell"], corner)
            stages.setdefault(key, {"cell": data["cell"], "delay": None})
            stages[key]["check"] = {"kind": current["check"], "pin": data["pin"], "edge": data["edge"],
                                    "data_slew": data["slew"], "clock_slew": clock["slew"],
                                    "library": current["library"]}
    return stages


CHECK_TYPES = {"setup": ("setup_rising", "recovery_rising"), "hold": ("hold_rising", "removal_rising")}


def arc_value(cell, stage, kind_rise, kind_fall, pick=None):
    pin = pin_groups(cell).get(stage["pin"])
    if pin is None:
        return []
    kind = kind_rise if stage["edge"] == "^" else kind_fall
    values = []
    for group in pin.groups:
        if group.kind != "timing" or (pick and group.attr("timing_type") not in pick):
            continue
        found = table(group, kind)
        if found:
            first, second, rows = found
            values.append((child_key(group), rows[nearest(first, stage["x"])][nearest(second, stage["y"])]))
    return values


def cell_figures(old_cell, new_cell, stage):
    figures = {}
    if stage.get("delay") is not None:
        point = dict(stage, x=stage["input_slew"], y=stage["load"] / 1000.0)
        old_delays = arc_value(old_cell, point, "cell_rise", "cell_fall")
        if not old_delays:
            raise ViewError(f"no delay arc to {stage['pin']} of {stage['cell']}")
        # the arc whose delay is nearest the reported stage delay stands for the stage
        arc = min(old_delays, key=lambda item: abs(item[1] - stage["delay"]))[0]
        new_delays = dict(arc_value(new_cell, point, "cell_rise", "cell_fall"))
        old_slews = dict(arc_value(old_cell, point, "rise_transition", "fall_transition"))
        new_slews = dict(arc_value(new_cell, point, "rise_transition", "fall_transition"))
        figures["delay"] = (dict(old_delays)[arc], new_delays.get(arc))
        figures["transition"] = (old_slews.get(arc), new_slews.get(arc))
        figures["point"] = (stage["input_slew"], stage["load"])
    check = stage.get("check")
    if check:
        point = dict(pin=check["pin"], edge=check["edge"], x=check["data_slew"], y=check["clock_slew"])
        old_checks = arc_value(old_cell, point, "rise_constraint", "fall_constraint", CHECK_TYPES[check["kind"]])
        if not old_checks:
            raise ViewError(f"no {check['kind']} arc on {check['pin']} of {stage['cell']}")
        # the report subtracts the setup time from the required time, so its sign is flipped
        target = -check["library"] if check["kind"] == "setup" else check["library"]
        arc = min(old_checks, key=lambda item: abs(item[1] - target))[0]
        new_checks = dict(arc_value(new_cell, point, "rise_constraint", "fall_constraint", CHECK_TYPES[check["kind"]]))
        figures["constraint"] = (check["kind"], check["pin"], dict(old_checks)[arc], new_checks.get(arc))
    figures["capacitance"] = tuple(input_capacitance(cell) for cell in (old_cell, new_cell))
    figures["leakage"] = tuple(float(cell.attr("cell_leakage_power", "nan")) for cell in (old_cell, new_cell))
    return figures


def input_capacitance(cell):
    values = [float(pin.attr("capacitance")) for pin in pin_groups(cell).values()
              if pin.attr("direction") == "input" and pin.attr("capacitance") is not None]
    return max(values) if values else float("nan")


# sram liberty, every attribute

def compare_sram(old_path, new_path):
    old, new = flatten(parse_liberty(old_path)), flatten(parse_liberty(new_path))
    return [(key, old.get(key), new.get(key)) for key in sorted(set(old) | set(new))
            if key not in old or key not in new or not same(old[key], new[key])]


# lef, statement by statement within each section

SECTION = re.compile(r"(LAYER|VIA|VIARULE|MACRO|SITE|PIN|UNITS|PROPERTYDEFINITIONS|NONDEFAULTRULE|SPACING|OBS|PORT)\b(.*)", re.I)


def lef_sections(path):
    sections = {}
    stack = []
    statement = []
    layer = ""
    for number, line in enumerate(open(need(path), errors="replace"), 1):
        line = re.sub(r"#.*", "", line).strip()
        if not line:
            continue
        if not statement:
            opening = SECTION.match(line)
            if opening and not line.endswith(";"):
                stack.append(f"{opening.group(1).upper()} {opening.group(2).split()[0] if opening.group(2).split() else ''}".strip())
                sections.setdefault(" / ".join(stack), [])
                layer = ""
                continue
            if re.match(r"END\b", line, re.I):
                if line.split()[1:] == ["LIBRARY"]:
                    break
                if not stack:
                    raise ViewError(f"{path}:{number}: END without an open section")
                stack.pop()
                layer = ""
                continue
        statement.append(line)
        if line.endswith(";"):
            text = re.sub(r"\s+", " ", " ".join(statement))
            # a via rule's or a port's statements belong to the layer named before them
            if re.match(r"LAYER \S+ ;$", text, re.I):
                layer = text.split()[1]
            elif layer:
                text = f"{layer}: {text}"
            sections.setdefault(" / ".join(stack) or "header", []).append(text)
            statement = []
    if stack:
        raise ViewError(f"{path}: section {stack[-1]} is not closed")
    return sections


def compare_lef(old_path, new_path):
    old, new = lef_sections(old_path), lef_sections(new_path)
    differences = []

    # a rule that is renamed but names the same layers is compared with its old self
    def layers(statements):
        return sorted(text for text in statements if re.match(r"LAYER \S+ ;$", text, re.I))
    renamed = {}
    for name in sorted(set(new) - set(old)):
        for candidate in sorted(set(old) - set(new)):
            if candidate.split()[0] == name.split()[0] and layers(old[candidate]) == layers(new[name]) \
                    and candidate not in renamed.values():
                renamed[name] = candidate
                break
    for name, candidate in renamed.items():
        removed = [text for text in old[candidate] if text not in new[name]]
        added = [text for text in new[name] if text not in old[candidate]]
        differences.append((f"{candidate} renamed {name.split()[-1]}", "changed",
                            [("-", text) for text in removed] + [("+", text) for text in added]))
    for name in sorted(set(old) | set(new)):
        if name in renamed or name in renamed.values():
            continue
        if name not in old:
            differences.append((name, "added", []))
        elif name not in new:
            differences.append((name, "removed", []))
        elif sorted(old[name]) != sorted(new[name]):
            removed = [text for text in old[name] if text not in new[name]]
            added = [text for text in new[name] if text not in old[name]]
            differences.append((name, "changed", [("-", text) for text in removed] + [("+", text) for text in added]))
    return differences


# gds, cell by cell, layer by layer

def layer_names():
    names = {}
    path = os.path.join(kit, "..", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if os.path.isfile(path):
        text = open(path).read()
        for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)", text):
            names[(int(layer), int(datatype))] = f"({name})"
    return names


def compare_gds(old_path, new_path):
    try:
        import klayout.db as db
    except ImportError:
        raise ViewError("the klayout module is missing; run with PYTHON_EXE")
    layouts = []
    for path in (old_path, new_path):
        layout = db.Layout()
        layout.read(need(path))
        layouts.append(layout)
    old, new = layouts
    old_names = {cell.name for cell in old.each_cell()}
    new_names = {cell.name for cell in new.each_cell()}
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    differing = []
    for name in sorted(old_names & new_names):
        cells = [layout.cell(name) for layout in layouts]
        reasons = []
        for layer, datatype in layers:
            regions, texts = [], []
            for layout, cell in zip(layouts, cells):
                index = layout.find_layer(layer, datatype)
                if index is None:
                    regions.append(db.Region())
                    texts.append(set())
                    continue
                regions.append(db.Region(cell.shapes(index)))
                texts.append({(shape.text_string, shape.text_trans.to_s()) for shape in cell.shapes(index).each()
                              if shape.is_text()})
            if not (regions[0] ^ regions[1]).is_empty():
                boxes = []
                for region in regions:
                    box = region.bbox()
                    boxes.append(f"{region.count()} shape{'' if region.count() == 1 else 's'}" + (
                        f" over {box.width() * old.dbu:.2f} x {box.height() * old.dbu:.2f} um" if region.count() else ""))
                reasons.append(f"{layer}/{datatype} {layer_names().get((layer, datatype), '')} {boxes[0]} in the flow's copy "
                               f"against {boxes[1]} in the kit's".replace("  ", " "))
            if texts[0] != texts[1]:
                reasons.append(f"{layer}/{datatype} labels")
        instances = [sorted((layout.cell(child.cell_index).name, child.cplx_trans.to_s(), child.na, child.nb)
                            for child in cell.each_inst()) for layout, cell in zip(layouts, cells)]
        if instances[0] != instances[1]:
            reasons.append("instances")
        if reasons:
            differing.append((name, reasons))
    return {"cells": len(old_names & new_names), "added": sorted(new_names - old_names),
            "removed": sorted(old_names - new_names), "differing": differing,
            "dbu": (old.dbu, new.dbu)}


# verilog, module by module with the specify block apart

def verilog_modules(paths):
    modules = {}
    for path in paths:
        text = open(need(path), errors="replace").read()
        # line comments go first, because the kit's banner lines start with //*
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\b(module|primitive)\s+(\w+)(.*?)\bend\1\b", text, re.S):
            body = match.group(3)
            specify = " ".join(re.findall(r"\bspecify\b(.*?)\bendspecify\b", body, re.S))
            logic = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.S)
            modules[match.group(2)] = (match.group(1), " ".join(logic.split()), " ".join(specify.split()))
    if not modules:
        raise ViewError(f"no module in {', '.join(paths)}")
    return modules


def ports(logic):
    return [word.strip() for word in logic.split(")")[0].strip("( ").split(",")]


def compare_verilog(old_paths, new_paths):
    old, new = verilog_modules(old_paths), verilog_modules(new_paths)
    common = sorted(set(old) & set(new))
    return {"modules": len(common), "added": sorted(set(new) - set(old)),
            "removed": sorted(set(old) - set(new)),
            "logic": [name for name in common if old[name][:2] != new[name][:2]],
            "port_order": [name for name in common if ports(old[name][1]) != ports(new[name][1])
                           and sorted(ports(old[name][1])) == sorted(ports(new[name][1]))],
            "x_check": [name for name in common if re.search(r"ihp_dff_\w*err", old[name][1])
                        and "buf (xcr_0, 0)" in new[name][1]],
            "specify": [name for name in common if old[name][2] != new[name][2]],
            "primitives": sum(1 for kind, _, _ in new.values() if kind == "primitive")}


# record

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}")
    return lines + [""]


def short(path):
    for root, name in ((platform, "$FLOW_HOME/platforms/ihp-sg13g2"), (kit, "$PDK_ROOT/ihp-sg13g2/libs.ref")):
        if path.startswith(root):
            return name + path[len(root):]
    return path


def median_of(ratios):
    return f"{statistics.median(value for value, _ in ratios) * 100:+.2f}%" if ratios else "none"


def largest_of(ratios):
    if not ratios:
        return "none"
    value, name = max(ratios, key=lambda item: abs(item[0]))
    return f"{value * 100:+.2f}% ({name})"


def pair(old, new, scale=1.0, digits=1):
    if old is None or new is None:
        return "n/a"
    if abs(old - new) <= 1e-12 * max(abs(old), 1e-30):
        return f"{old * scale:.{digits}f} (same)"
    return f"{old * scale:.{digits}f} / {new * scale:.{digits}f}"


TECH_NOTES = {
    ("LAYER Metal2", "WIREEXTENSION"):
        "Metal2 loses its WIREEXTENSION of 0.10 um. The router then extends a wire past a via by half "
        "its width, which is the same 0.10 um for the 0.20 um Metal2 wires, so neither level's Metal2 "
        "routes change.",
    ("LAYER TopMetal1", "PITCH"):
        "TopMetal1's pitch grows from 2.28 to 3.28 um, which is its width plus its spacing. The slice "
        "routes no signal above Metal5 and draws its supply pins as TopMetal1 straps at a pitch of its "
        "own, so it is not affected. The top routes signals on TopMetal1, and its tracks are laid at "
        "2.28 um by the common tracks script, not taken from the LEF. Two neighbouring 2.28 um tracks "
        "cannot both carry a 1.64 um wire, so the router can use at most every other one in "
        "either view set, and only a track grid taken from the new pitch would move the top's "
        "TopMetal1 wires.",
    ("LAYER TopMetal2", "SPACINGTABLE"):
        "TopMetal2 gains a spacing table that asks 5.0 um between wires of 5 um or more width that run "
        "side by side for 50 um or more. The slice has no TopMetal2. The top's TopMetal2 grid has "
        "10 um straps 20 um apart, so it meets the new rule.",
    ("VIARULE viagen56 renamed viaTop1Array", None):
        "The Metal5 to TopMetal1 generate rule is renamed viaTop1Array and asks 0.10 um of Metal5 "
        "around a cut where it asked none, and 0.42 um of TopMetal1 where it asked 0.61 um. These are "
        "the TopVia1 layer's own enclosures in both files, which the grid generator already obeyed. "
        "The release 1.2 slice's DEF holds viagen56 arrays of 3 by 9 cuts where a 3.0 um Metal5 strap "
        "crosses an 8.0 um TopMetal1 strap, with 0.10 um of Metal5 and 0.42 um of TopMetal1 beyond the "
        "cuts, which the new rule allows as they are. The top's DEF already holds viaTop1Array arrays.",
    ("VIARULE viagen67 renamed viaTop2Array", None):
        "The TopMetal1 to TopMetal2 generate rule is renamed viaTop2Array and asks 0.50 um of TopMetal2 "
        "around a cut where it asked 0.55 um. The slice has no TopMetal2. The release 1.2 top's DEF "
        "already holds viaTop2Array arrays of 5 by 1 cuts (2.2 um TopMetal1 under 10 um TopMetal2) and "
        "5 by 4 (the slices' 8.0 um straps under them).",
}


def tech_note(section, text):
    base = section.split(" / ")[0]
    for (name, keyword), note in TECH_NOTES.items():
        if base.upper() == name.upper() and (keyword is None or text.split()[0].upper() == keyword):
            return note
    return None


def write_record(out, results, paths_file):
    cell_libs = results["cell_libs"]
    lines = [
        ".. generated by flow/compare_views.py (make view-diff); edit the generator, not this file",
        "",
        "Kit views against the stock flow's copy",
        "=======================================",
        "",
        "Release 1.2 was built and signed off on the stock flow's copy of IHP SG13G2 "
        "($FLOW_HOME/platforms/ihp-sg13g2). Release 1.3 reads the kit's own views "
        "($PDK_ROOT/ihp-sg13g2/libs.ref). This record compares every view that the flow or sign-off "
        "reads, old (stock flow) against new (kit). It is written by ``make view-diff`` from the "
        "installed kit and flow and from the worst paths of the release 1.2 sign-off reports, which "
        "are kept in ``" + paths_file + "``.",
        "",
        "Cell Liberty",
        "------------",
        "",
    ]
    first = cell_libs[CELL_CORNERS[0]]
    lines.append(
        "The table counts the cells, of {} in each file, in which at least one table or value of the "
        "kind changed, at each corner that the flow reads. The delay change is taken at the middle "
        "point of every delay table (input slew and load at the centre of the index) and over every "
        "entry, for every arc of every cell; the capacitance change is that of the input pins' "
        "capacitance attribute.".format(first["cells"]))
    lines.append("")
    header = ["Corner", "Revision, date", "Delay", "Transition", "Constraint", "Power", "Pin capacitance",
              "Leakage", "Other", "Added, removed", "Delay change, mid-table median and largest",
              "Delay change, any entry", "Capacitance change, largest"]
    rows = []
    for corner in CELL_CORNERS:
        result = cell_libs[corner]
        changes = [len(result["changed"][name]) for name in CATEGORIES]
        revision = [value.strip("$ ").split(": ", 1)[-1].strip(" $") for value in result["header"]["revision"]]
        date = [value.strip("$ ").split(": ", 1)[-1].strip(" $") for value in result["header"]["date"]]
        rows.append([corner, f"{revision[0]} ({date[0]}) / {revision[1]} ({date[1]})"]
                    + [str(count) for count in changes]
                    + [f"{len(result['added'])}, {len(result['removed'])}",
                       f"{median_of(result['ratios'])}, {largest_of(result['ratios'])}",
                       largest_of(result["entries"]), largest_of(result["capacitance"])])
    lines += list_table(header, rows)
    lines.append(
        "The kit's file gives most input pins a rise and fall capacitance range around the nominal "
        "value, where the stock copy's range is the nominal value alone. The timer loads a net with "
        "the upper bound in setup analysis and the lower bound in hold analysis, so both get more "
        "pessimistic although no delay table moved. Change of the bounds, median and largest:")
    lines.append("")
    lines += list_table(["Corner", "Upper bound", "Lower bound"],
                        [[corner, f"{median_of(cell_libs[corner]['ranges']['upper'])}, "
                                  f"{largest_of(cell_libs[corner]['ranges']['upper'])}",
                          f"{median_of(cell_libs[corner]['ranges']['lower'])}, "
                          f"{largest_of(cell_libs[corner]['ranges']['lower'])}"] for corner in CELL_CORNERS])
    kinds = {}
    for corner in CELL_CORNERS:
        for kind, names in cell_libs[corner]["other_kinds"].items():
            kinds.setdefault(kind, set()).update(names)
    if kinds:
        lines += ["Other changes, by attribute, in how many cells at any corner: "
                  + ", ".join(f"``{kind.split()[0]}`` {kind.split()[1]} ({len(names)})"
                              for kind, names in sorted(kinds.items(), key=lambda item: -len(item[1])))
                  + ". A rewritten value is the same expression in another notation (a trailing ' as a "
                  "leading !, & as &&).", ""]

    lines += ["Cells on the worst paths", "~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    lines.append(
        "These are the cell types on the worst setup path (slow corner) and the worst hold path "
        "(fast corner) of each level in the func and shift modes. For each type the stage with the "
        "largest delay is read at the table point nearest its input slew and load, on the arc whose "
        "old delay is nearest the reported one. Setup and hold are read at the endpoint's data and "
        "clock slews. Times are in ps, capacitance (the largest input pin) in fF, leakage in nW; "
        "each field gives old / new, or one value marked same.")
    lines.append("")
    header = ["Cell", "Corner", "Slew ns, load fF", "Delay", "Transition", "Setup or hold",
              "Input capacitance", "Leakage"]
    rows = []
    for (cell, corner), figures in sorted(results["path_cells"].items(), key=lambda item: (item[0][1], item[0][0])):
        point = figures.get("point")
        constraint = figures.get("constraint")
        rows.append([
            f"``{cell}``", corner.split("_")[0],
            f"{point[0]:.3f}, {point[1]:.1f}" if point else "endpoint",
            pair(*figures["delay"], 1000) if "delay" in figures else "",
            pair(*figures["transition"], 1000) if "transition" in figures else "",
            f"{constraint[0]} {constraint[1]}: {pair(constraint[2], constraint[3], 1000)}" if constraint else "",
            pair(*figures["capacitance"], 1000, 2),
            pair(*figures["leakage"], 0.001, 2),
        ])
    lines += list_table(header, rows)
    slacks = ", ".join(f"{current['level']} {current['mode']} {current['check']} {current['slack']:+.4f} ns"
                       for current in results["paths"])
    lines += [f"The paths' slacks in release 1.2 were {slacks}.", ""]

    lines += ["SRAM Liberty", "------------", ""]
    merged = {}
    for corner in SRAM_CORNERS:
        for key, old, new in results["sram_libs"][corner]:
            merged.setdefault((key, str(old), str(new)), []).append(corner)
    if merged:
        lines.append(f"Of ``{SRAM}``, these attributes differ (every other attribute and table is equal):")
        lines.append("")
        lines += list_table(["Attribute", "Old", "New", "Corners"],
                            [[f"``{key}``", old, new, ", ".join(corners)] for (key, old, new), corners in merged.items()])
    else:
        lines += [f"The Liberty views of ``{SRAM}`` are equal at every corner.", ""]

    lines += ["LEF", "---", ""]
    for name, title in (("tech_lef", "technology LEF"), ("cell_lef", "cell LEF"), ("sram_lef", "SRAM LEF")):
        differences = results[name]
        header_only = all(section == "header" or section.startswith("UNITS") for section, _, _ in differences)
        if not differences:
            lines += [f"The {title} files are equal, comments aside.", ""]
        elif header_only:
            changes = "; ".join(f"{sign} ``{text}``" for _, _, items in differences for sign, text in items)
            lines += [f"The {title} files differ only in their header ({changes}).", ""]
        else:
            lines += [f"The {title} files differ beyond the header:", ""]
            notes = []
            for section, state, items in differences:
                if state != "changed":
                    lines.append(f"* ``{section}`` {state}")
                else:
                    described = "; ".join(f"{'old' if sign == '-' else 'new'} ``{text}``" for sign, text in items)
                    lines.append(f"* ``{section}``: {described}")
                for sign, text in items or [("", section.split(" / ")[0])]:
                    note = tech_note(section, text)
                    if note and note not in notes:
                        notes.append(note)
            lines.append("")
            unexplained = [section for section, _, items in differences
                           if not any(tech_note(section, text) for _, text in items or [("", section)])]
            if name == "tech_lef":
                lines += ["Note that the top's layout flow reads the kit's technology and cell LEF in "
                          "release 1.2 already, so these rules changed only the slice's view set.", ""]
            for note in notes:
                lines += [note, ""]
            if unexplained and name == "tech_lef":
                lines += ["No effect is stated for: " + ", ".join(f"``{section}``" for section in unexplained) + ".", ""]

    lines += ["GDS", "---", ""]
    for name, title in (("cell_gds", "cell"), ("sram_gds", "SRAM")):
        result = results[name]
        verdict = ("the same geometry in every cell" if not result["differing"]
                   else f"different geometry in {len(result['differing'])} of them ("
                   + ", ".join(f"``{cell}``: {', '.join(reasons)}" for cell, reasons in result["differing"][:8]) + ")")
        extra = ""
        if result["added"] or result["removed"]:
            extra = f" Cells only in the kit: {', '.join(result['added']) or 'none'}; only in the flow's copy: {', '.join(result['removed']) or 'none'}."
        lines += [f"The {title} GDS files hold {result['cells']} cells by the same names with {verdict}, "
                  f"compared layer by layer by XOR of each cell's own shapes, with its labels and "
                  f"instances.{extra}", ""]

    lines += ["Verilog models", "--------------", ""]
    cell_v, sram_v = results["cell_v"], results["sram_v"]
    text = (f"The kit keeps the {cell_v['primitives']} primitives of the cell models in a file of their "
            f"own, where the flow's copy holds them with the cells. Of {cell_v['modules']} modules and "
            f"primitives, {len(cell_v['specify'])} differ in their specify blocks and {len(cell_v['logic'])} "
            f"in ports or logic (comments and spacing aside).")
    if cell_v["specify"]:
        text += (" The kit's specify blocks give edge-sensitive paths where the flow's copy gives plain "
                 "ones, with zero delays in both.")
    if cell_v["port_order"]:
        text += (f" {len(cell_v['port_order'])} flops, latches and clock gates list the same ports in "
                 "another order (" + ", ".join(f"``{name}``" for name in cell_v["port_order"]) + "), which "
                 "matters only to an instance connected by position.")
    if cell_v["x_check"]:
        text += (f" In {len(cell_v['x_check'])} of the flops the kit ties the internal X-check net "
                 "``xcr_0`` to 0, where the flow's copy drives it from the ``ihp_dff_r_err`` or "
                 "``ihp_dff_sr_err`` primitive.")
    rest = sorted(set(cell_v["logic"]) - set(cell_v["port_order"]) - set(cell_v["x_check"]))
    if rest:
        text += " Logic differs otherwise in " + ", ".join(f"``{name}``" for name in rest) + "."
    if cell_v["added"] or cell_v["removed"]:
        text += (f" Only in the kit: {', '.join(cell_v['added']) or 'none'}; only in the flow's copy: "
                 f"{', '.join(cell_v['removed']) or 'none'}.")
    lines += [text, ""]
    if not sram_v["logic"] and not sram_v["specify"] and not sram_v["added"] and not sram_v["removed"]:
        lines += [f"The SRAM wrapper ``{SRAM}`` is the same in both. Its core model "
                  "(``RM_IHPSG13_1P_core_behavioral_bm_bist.v``) exists in the kit alone, so the benches "
                  "read it from the kit with either view set.", ""]
    else:
        lines += [f"The SRAM wrapper differs: logic {sram_v['logic']}, specify {sram_v['specify']}.", ""]

    lines += ["Files", "-----", ""]
    lines += list_table(["View", "Stock flow", "Kit"],
                        [[name, short(old) if old else "none", short(new)] for name, (old, new) in results["pairs"].items()])
    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", default="runs/view_set/paths.txt")
    parser.add_argument("--out", default="runs/view_set.rst")
    parser.add_argument("--take-paths", metavar="SIGNOFF_DIR")
    options = parser.parse_args()
    try:
        if options.take_paths:
            take_paths(options.take_paths, options.paths)
            return 0
        pairs = view_pairs()
        paths = read_paths(options.paths)
        results = {"pairs": pairs, "paths": paths, "cell_libs": {}, "sram_libs": {}, "path_cells": {}}
        for corner in CELL_CORNERS:
            results["cell_libs"][corner] = compare_cell_library(*pairs[f"cell_lib_{corner}"])
        for corner in SRAM_CORNERS:
            results["sram_libs"][corner] = compare_sram(*pairs[f"sram_lib_{corner}"])
        for (cell, corner), stage in path_cells(paths).items():
            old_cells, new_cells = results["cell_libs"][corner]["libraries"]
            if cell not in old_cells or cell not in new_cells:
                raise ViewError(f"{cell} of the paths is missing from a {corner} library")
            results["path_cells"][(cell, corner)] = cell_figures(old_cells[cell], new_cells[cell], stage)
        for name in ("tech_lef", "cell_lef", "sram_lef"):
            results[name] = compare_lef(*pairs[name])
        for name in ("cell_gds", "sram_gds"):
            results[name] = compare_gds(*pairs[name])
        results["cell_v"] = compare_verilog([pairs["cell_v"][0]], [pairs["cell_v"][1], pairs["cell_udp"][1]])
        results["sram_v"] = compare_verilog([pairs["sram_v"][0]], [pairs["sram_v"][1]])
        write_record(options.out, results, options.paths)
    except (ViewError, OSError) as error:
        print(f"compare_views: {error}", file=sys.stderr)
        return 1
    print(f"compare_views: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
