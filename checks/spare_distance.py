#!/usr/bin/env python3
import argparse
import fnmatch
import sys
import time
from pathlib import Path

import numpy

BLOCKS = ("RM_IHPSG13_*", "nbt_coil_group")
FILL = ("sg13g2_fill_*", "sg13g2_decap_*")
ANTENNA = ("sg13g2_antenna*",)
TIE = ("sg13g2_tie*",)
ATTRIBUTES = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "PROPERTY", "HALO", "ROUTEHALO",
              "MASKSHIFT", "PLACED", "FIXED", "COVER", "UNPLACED"}
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}

lines = []


def say(line=""):
    print(line)
    lines.append(line)


def finish(report, status):
    if report:
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
    sys.exit(status)


def fail(report, message):
    say(f"spare distance: FAIL, {message}")
    finish(report, 1)


def matches(value, patterns):
    return any(fnmatch.fnmatchcase(value, pattern) for pattern in patterns)


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


# one statement of COMPONENTS, without its semicolon: name, master, x, y, orientation
def parse_component(statement):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        return None
    name, master = words[1], words[2]
    place = None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words) or words[index + 1] not in ATTRIBUTES:
            return None
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if index + 4 >= len(words) or words[index] != "(" or words[index + 3] != ")":
                return None
            try:
                x, y = int(words[index + 1]), int(words[index + 2])
            except ValueError:
                return None
            if words[index + 4] not in ORIENTATIONS or place is not None:
                return None
            place = (x, y, words[index + 4])
            index += 5
        while index < len(words) and words[index] != "+":
            index += 1
    if place is None:
        return None
    return (name, master) + place


def read_components(path):
    units = None
    declared = None
    components = []
    unparsed = []
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"] and len(words) > 1:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.append(line)
            if words and words[-1] == ";":
                text = " ".join(statement).strip()[:-1]
                statement = []
                component = parse_component(text)
                if component is None:
                    unparsed.append(text.strip())
                else:
                    components.append(component)
        else:
            if inside:
                unparsed.append("END COMPONENTS missing")
    if statement:
        unparsed.append(" ".join(statement).strip())
    return units, declared, components, unparsed


# distance to the nearest spare of one kind, in chunks that keep memory small
def nearest(logic, spares):
    distances = numpy.empty(len(logic))
    chunk = max(1, 4_000_000 // len(spares))
    for start in range(0, len(logic), chunk):
        part = logic[start:start + chunk]
        gaps = numpy.abs(part[:, None, 0] - spares[None, :, 0]) + numpy.abs(part[:, None, 1] - spares[None, :, 1])
        distances[start:start + chunk] = gaps.min(axis=1)
    return distances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="routed DEF of the level")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell LEF, repeatable")
    parser.add_argument("--reach-um", type=float, help="fail when a kind's farthest logic cell lies beyond this")
    parser.add_argument("--report", type=Path, help="copy of the output")
    arguments = parser.parse_args()
    report = arguments.report
    started = time.monotonic()

    try:
        sizes, lef_blocks = read_sizes(arguments.lef)
    except (OSError, ValueError) as error:
        fail(report, f"cannot read the cell LEFs: {error}")
    if not sizes:
        fail(report, "no cell sizes in " + " ".join(str(path) for path in arguments.lef))
    try:
        units, declared, components, unparsed = read_components(arguments.def_file)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        fail(report, f"cannot read {arguments.def_file}: {error}")

    say(f"def {arguments.def_file}")
    if units is None or declared is None:
        fail(report, f"no UNITS or COMPONENTS in {arguments.def_file}")
    if unparsed:
        fail(report, f"{len(unparsed)} unparsed or unplaced COMPONENTS entries, first: {unparsed[0][:160]}")
    if len(components) != declared:
        fail(report, f"COMPONENTS declares {declared} entries, {len(components)} read")

    # sort the cells
    counts = {"logic": 0, "spare": 0, "spare_tie": 0, "fill": 0, "antenna": 0, "tie": 0, "block": 0}
    logic_names = []
    logic_centres = []
    spares = {}
    spare_area = 0.0
    cell_area = 0.0
    unsized = {}
    for name, master, x, y, orientation in components:
        if matches(master, BLOCKS) or master in lef_blocks:
            counts["block"] += 1
            continue
        if master not in sizes:
            unsized[master] = unsized.get(master, 0) + 1
            continue
        width, height = sizes[master]
        if orientation in TURNED:
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        area = width * height
        if matches(master, FILL):
            counts["fill"] += 1
            continue
        cell_area += area
        if name.startswith("spare_"):
            spare_area += area
            if matches(master, TIE):
                counts["spare_tie"] += 1
            else:
                counts["spare"] += 1
                spares.setdefault(master, []).append(centre)
        elif matches(master, ANTENNA):
            counts["antenna"] += 1
        elif matches(master, TIE):
            counts["tie"] += 1
        else:
            counts["logic"] += 1
            logic_names.append(name)
            logic_centres.append(centre)
    if unsized:
        first = sorted(unsized)[0]
        fail(report, f"{len(unsized)} masters without a LEF size, first {first} ({unsized[first]} cells)")

    say(f"components {declared}: {counts['logic']} logic cells, {counts['spare']} spares of {len(spares)} kinds, "
        f"{counts['spare_tie']} spare ties, {counts['tie']} other ties, {counts['antenna']} antenna diodes, "
        f"{counts['fill']} fill and decap, {counts['block']} macros and blocks")
    if not spares:
        fail(report, f"no spare_* cell in {arguments.def_file}")
    if not logic_centres:
        fail(report, f"no logic cell in {arguments.def_file}")

    # nearest spare of each kind
    logic = numpy.array(logic_centres)
    rows = []
    for kind in sorted(spares):
        distances = nearest(logic, numpy.array(spares[kind]))
        farthest = int(distances.argmax())
        rows.append((kind, len(spares[kind]), float(numpy.median(distances)), float(numpy.percentile(distances, 95)),
                     float(distances[farthest]), logic_names[farthest]))

    say()
    say(f"{'kind':<22} {'spares':>6} {'median_um':>9} {'p95_um':>8} {'largest_um':>10}  farthest logic cell")
    for kind, count, median, high, largest, name in rows:
        say(f"{kind:<22} {count:>6} {median:>9.1f} {high:>8.1f} {largest:>10.1f}  {name}")
    say()
    say(f"spare area {spare_area:.1f} um2 ({counts['spare']} cells and {counts['spare_tie']} ties), "
        f"{spare_area / cell_area:.2%} of {cell_area:.1f} um2 of standard cells without fill and decap")
    say(f"time {time.monotonic() - started:.1f} s")

    worst = max(rows, key=lambda row: row[4])
    if arguments.reach_um is not None:
        beyond = [row for row in rows if row[4] > arguments.reach_um]
        if beyond:
            fail(report, f"{len(beyond)} of {len(rows)} kinds beyond the reach of {arguments.reach_um:g} um, "
                 f"worst {worst[0]} at {worst[4]:.1f} um from {worst[5]}")
        say(f"spare distance: PASS, {len(rows)} kinds, largest {worst[4]:.1f} um ({worst[0]}), "
            f"within the reach of {arguments.reach_um:g} um")
    else:
        say(f"spare distance: PASS, {len(rows)} kinds, largest {worst[4]:.1f} um ({worst[0]})")
    finish(report, 0)


if __name__ == "__main__":
    main()
