#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ("west", "south", "east", "north")


def fail(message):
    print(f"pin map: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def read_lef(path, macro):
    text = path.read_text()
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}$", text, re.S | re.M)
    if not body:
        fail(f"{path} holds no macro {macro}")
    size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), re.M)
    if not size:
        fail(f"{macro} has no SIZE in {path}")
    pins = []
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        if not direction or not shapes:
            fail(f"pin {name} has no direction or no shape")
        pins.append({"name": name, "direction": direction.group(1).lower(),
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if not pins:
        fail(f"{macro} has no pins in {path}")
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    _, left, bottom, right, top = shape
    if bottom == 0:
        return "south", (left + right) / 2
    if top == height:
        return "north", (left + right) / 2
    if left == 0:
        return "west", (bottom + top) / 2
    if right == width:
        return "east", (bottom + top) / 2
    return None, None


def signal_rows(pins, width, height):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        edge, position = edge_of(pin["shapes"][0], width, height)
        if edge is None:
            fail(f"signal pin {pin['name']} is not on the outline")
        bit = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
        groups[base].append((index, edge, position, pin["shapes"][0][0], pin["direction"]))

    rows = []
    for base, bits in groups.items():
        edges = {bit[1] for bit in bits}
        layers = {bit[3] for bit in bits}
        directions = {bit[4] for bit in bits}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            fail(f"{base} is split over edges, layers or directions")
        bits.sort(key=lambda bit: bit[2])
        if bits[0][0] is None:
            if len(bits) != 1:
                fail(f"{base} is given more than once")
            name = base
            span = number(bits[0][2])
        else:
            indexes = sorted(bit[0] for bit in bits)
            if indexes != list(range(indexes[-1] + 1)):
                fail(f"{base} lacks bits")
            name = f"{base}[{indexes[-1]}:0]"
            first, last = bits[0], bits[-1]
            span = f"{number(first[2])} (bit {first[0]}) to {number(last[2])} (bit {last[0]})"
        rows.append((EDGES.index(bits[0][1]), bits[0][2], bits[0][1], name,
                     bits[0][4], bits[0][3], span))
    return sorted(rows)


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            fail(f"supply pin {pin['name']} lies on more than one layer")
        widths = {round(shape[4] - shape[2], 3) for shape in pin["shapes"]}
        spans = {(shape[1], shape[3]) for shape in pin["shapes"]}
        bottoms = sorted(shape[2] for shape in pin["shapes"])
        pitches = {round(upper - lower, 3) for lower, upper in zip(bottoms, bottoms[1:])}
        if len(widths) != 1 or len(spans) != 1 or len(pitches) > 1:
            fail(f"supply pin {pin['name']} is not a set of equal horizontal stripes")
        left, right = spans.pop()
        rows.append((pin["name"], layers.pop(), len(bottoms), number(widths.pop()),
                     number(pitches.pop()) if pitches else "",
                     f"{number(bottoms[0])} to {number(bottoms[-1])}",
                     f"{number(left)} to {number(right)}"))
    if not rows:
        fail("no supply pins")
    return sorted(rows)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_map.py LEF MACRO")
    path, macro = Path(sys.argv[1]), sys.argv[2]
    if not path.is_file():
        fail(f"{path} is missing")
    width, height, pins = read_lef(path, macro)

    signals = [(edge, f"``{name}``", direction, layer, span)
               for _, _, edge, name, direction, layer, span in signal_rows(pins, width, height)]
    supplies = [(f"``{name}``", *rest) for name, *rest in supply_rows(pins)]

    lines = [f".. Generated from the LEF abstract of {macro} by make pin-map. Do not edit.", ""]
    lines += table(("Edge", "Pin", "Direction", "Layer", "Centre along the edge (um)"), signals)
    lines.append("")
    lines += table(("Supply", "Layer", "Stripes", "Width (um)", "Pitch (um)",
                    "Lower edges, y (um)", "x (um)"), supplies)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
