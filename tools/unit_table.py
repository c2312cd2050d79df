#!/usr/bin/env python3
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"^sg13g2_")
FLOP = re.compile(r"^sg13g2_s?df")
MACRO = re.compile(r"^RM_IHPSG13_")


def fail(message):
    print(f"unit sizes: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    modules = {}
    total = None
    current = None
    in_submodules = False
    for line in path.read_text().splitlines():
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            current = None if name == "design hierarchy" else name
            in_submodules = False
            if current:
                modules[current] = {"cells": 0, "area": 0.0, "flops": 0, "macros": 0,
                                    "blocks": 0, "children": []}
            continue
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells" and current is None:
            total = int(fields[0])
            continue
        if current is None or len(fields) < 3 or not fields[0].isdigit():
            continue
        if fields[1:] == ["-", "submodules"]:
            in_submodules = True
            continue
        if in_submodules and fields[1] == "-":
            modules[current]["children"] += [fields[2]] * int(fields[0])
            continue
        if fields[1] == "-" or fields[2] == "cells":
            continue
        count, area, cell = int(fields[0]), float(fields[1]), fields[2]
        entry = modules[current]
        if STANDARD_CELL.match(cell):
            entry["cells"] += count
            entry["area"] += area
            if FLOP.match(cell):
                entry["flops"] += count
        elif MACRO.match(cell):
            entry["macros"] += count
        else:
            entry["blocks"] += count
    if not modules or total is None:
        fail(f"{path} holds no cell counts by module")
    return modules, total


def read_instances(path, modules):
    instances = {}
    parent = None
    for line in path.read_text().splitlines():
        start = re.match(r"^module\s+\\?([^\s(]+)", line)
        if start:
            parent = start.group(1)
            instances[parent] = []
            continue
        cell = re.match(r"^\s+\\?(\S+)\s+\\?(\S+)\s*\($", line)
        if parent and cell and cell.group(1) in modules:
            instances[parent].append((cell.group(2), cell.group(1)))
    return instances


def subtree(name, modules):
    entry = modules[name]
    sums = {key: entry[key] for key in ("cells", "area", "flops", "macros", "blocks")}
    for child in entry["children"]:
        if child not in modules:
            fail(f"submodule {child} of {name} has no counts")
        below = subtree(child, modules)
        for key in sums:
            sums[key] += below[key]
    return sums


def main():
    if len(sys.argv) != 4:
        fail("usage: unit_table.py LEVEL CELLS_BY_MODULE NETLIST")
    level, report, netlist = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    for path in (report, netlist):
        if not path.is_file():
            fail(f"{path} is missing")
    modules, total = read_report(report)
    if level not in modules:
        fail(f"{level} is not in {report}")
    instances = read_instances(netlist, modules)

    children = sorted(instances.get(level, []))
    if sorted(module for _, module in children) != sorted(modules[level]["children"]):
        fail(f"the instances of {level} in {netlist} differ from the report's submodules")

    rows = []
    for instance, module in children:
        rows.append((f"``{instance}``", f"``{module.split('$')[0]}``", subtree(module, modules)))
    own = subtree(level, modules)
    for _, _, sums in rows:
        for key in own:
            own[key] -= sums[key]
    rows.append(("logic outside the units", f"``{level}``", own))
    whole = subtree(level, modules)
    counted = whole["cells"] + whole["macros"] + whole["blocks"]
    if counted != total:
        fail(f"units add up to {counted} cells, the report to {total}")
    rows.append(("Total", "", whole))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    for title in ("Module", "Cells", "Flops", "Cell area (um2)", "Macros"):
        print(f"     - {title}")
    for unit, module, sums in rows:
        print(f"   * - {unit}")
        print(f"     - {module}")
        print(f"     - {sums['cells']:,}")
        print(f"     - {sums['flops']:,}")
        print(f"     - {sums['area']:,.0f}")
        print(f"     - {sums['macros']}")

if __name__ == "__main__":
    main()
