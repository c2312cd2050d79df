#!/usr/bin/env python3
"""Draw global-route overflow over a level's outline and macros as a PNG."""

import argparse
import re
import struct
import sys
import zlib

SCALE_UM = 4.0
MARKER = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n\s*bbox = "
                    r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path, lef_sizes):
    units = 1000
    die = None
    macros = []
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match and match.group(2) in lef_sizes:
                    width, height = lef_sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"congestion picture: no DIEAREA in {path}")
    return die, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("def_file", help="DEF of the same layout")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that size the macros")
    args = parser.parse_args()

    markers = [tuple(float(value) for value in match.groups())
               for match in MARKER.finditer(open(args.report).read())]
    die, macros = read_def(args.def_file, read_lef_sizes(args.lef))
    width = int(die[0] / SCALE_UM) + 1
    height = int(die[1] / SCALE_UM) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour, outline=False):
        x0, y0, x1, y1 = (int(value / SCALE_UM) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in range(max(0, x0), min(width, x1 + 1)):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for box in macros:
        fill(box, (70, 90, 120))
        fill(box, (150, 170, 200), outline=True)
    # one pixel is 4 um, so each marker is drawn a little larger than its gcell to stay visible
    for capacity, usage, overflow, x0, y0, x1, y1 in markers:
        shade = min(255, 150 + 35 * int(overflow))
        fill((x0 - 4, y0 - 4, x1 + 4, y1 + 4), (shade, 40, 40))

    write_png(args.png, width, height, pixels)
    print(f"congestion picture: {len(markers)} gcell edges over capacity, {len(macros)} macros, "
          f"{width} x {height} pixels in {args.png}")


if __name__ == "__main__":
    main()
