#!/usr/bin/env python3
"""Fails unless every stage of a build read its cell and SRAM Liberty from one
view set, and sign-off's corners name the same files."""
import argparse
import hashlib
import os
import re
import sys
import tomllib

VIEW_PREFIXES = ("sg13g2_stdcell_", "RM_IHPSG13_")
FIXED_PATH = re.compile(r"platforms/ihp-sg13g2/lib\b|libs\.ref/sg13g2_(stdcell|sram)/lib\b")
DIRECT_READ = re.compile(r"^\s*read_liberty\b")
LINT_ROOTS = ("flow", "tools", "tests", "constraints")
LINT_ALLOWED = {"flow/common/views.mk", "flow/check_liberty.py", "flow/common/liberty.tcl"}


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def expected_dir(name, cell_dir, sram_dir):
    return cell_dir if name.startswith("sg13g2_") else sram_dir


def check_log(path, cell_dir, sram_dir, errors):
    if not os.path.exists(path):
        errors.append(f"{path}: missing, so no Liberty read was logged")
        return 0
    reads = {}
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                errors.append(f"{path}:{number}: unparsed line '{line.rstrip()}'")
                continue
            library, script = fields
            count += 1
            name = os.path.basename(library)
            if not name.startswith(VIEW_PREFIXES):
                continue
            if not os.path.exists(library):
                errors.append(f"{library}: read by {script}, no longer there")
                continue
            folder = expected_dir(name, cell_dir, sram_dir)
            if os.path.dirname(library) != folder:
                errors.append(f"{name}: read by {script} from {os.path.dirname(library)}, outside the view set ({folder})")
            reads.setdefault(name, {}).setdefault((library, digest(library)), set()).add(script)
    if count == 0:
        errors.append(f"{path}: no Liberty read is logged")
    for name, versions in sorted(reads.items()):
        if len(versions) > 1:
            seen = "; ".join(f"{library} read by {', '.join(sorted(scripts))}"
                             for (library, _), scripts in sorted(versions.items()))
            errors.append(f"{name}: two files in one build: {seen}")
    return count


def expand(value):
    return value.replace("$PDK_ROOT", os.environ["PDK_ROOT"]).replace("$FLOW_HOME", os.environ["FLOW_HOME"])


def check_config(path, cell_dir, sram_dir, errors):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    corners = config.get("corner", [])
    if not corners:
        errors.append(f"{path}: no [[corner]], so sign-off reads its default Liberty")
    for corner in corners:
        library = expand(corner.get("lib", ""))
        if os.path.dirname(library) != cell_dir:
            errors.append(f"{path}: corner {corner.get('name')} reads '{library}', not the view set's ({cell_dir})")
    for macro in config.get("macro", []):
        if not macro["name"].startswith("RM_IHPSG13_"):
            continue
        libraries = macro.get("lib", {})
        if not libraries:
            errors.append(f"{path}: macro {macro['name']} has no lib, so sign-off reads its default")
        for library in libraries.values():
            if os.path.dirname(expand(library)) != sram_dir:
                errors.append(f"{path}: macro {macro['name']} reads '{library}', not the view set's ({sram_dir})")


def check_sources(errors):
    for root in LINT_ROOTS:
        for folder, _, files in os.walk(root):
            for file in files:
                path = os.path.join(folder, file)
                if path in LINT_ALLOWED or not file.endswith((".tcl", ".mk", ".py", ".sh", ".ys")):
                    continue
                with open(path, errors="replace") as handle:
                    for number, line in enumerate(handle, 1):
                        if FIXED_PATH.search(line):
                            errors.append(f"{path}:{number}: names a Liberty folder of its own")
                        if file.endswith(".tcl") and DIRECT_READ.search(line):
                            errors.append(f"{path}:{number}: reads Liberty around read_view_liberty")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--cell-dir", required=True)
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--config", action="append", default=[])
    parser.add_argument("--sources", action="store_true")
    arguments = parser.parse_args()

    errors = []
    count = check_log(arguments.log, arguments.cell_dir, arguments.sram_dir, errors)
    for config in arguments.config:
        check_config(config, arguments.cell_dir, arguments.sram_dir, errors)
    if arguments.sources:
        check_sources(errors)

    for error in errors:
        print("FAIL " + error)
    if errors:
        sys.exit(1)
    print(f"PASS {count} Liberty reads, one file for each view, from {arguments.cell_dir} and {arguments.sram_dir}")


if __name__ == "__main__":
    main()
