#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_png: {path} is no PNG")
    header, compressed = None, b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"shrink_png: {path} is not an 8-bit RGB or RGBA PNG without interlace")
    channels = 3 if colour == 2 else 4
    stride = width * channels
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8).reshape(height, stride + 1)
    pixels = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        kind, line = raw[row, 0], raw[row, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for column in range(stride):
                left = current[column - channels] if column >= channels else 0
                up = previous[column]
                corner = previous[column - channels] if column >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    guess = (left, up, corner)[distances.index(min(distances))]
                current[column] = (line[column] + guess) & 0xFF
        pixels[row] = current
        previous = current
    return width, height, pixels.reshape(height, width, channels)[:, :, :3]


def write_png(path, width, height, indices, palette):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + indices[row].astype(numpy.uint8).tobytes() for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: shrink_png.py IN.png OUT.png (an 8-bit RGB or RGBA PNG, rewritten with a palette)")
    width, height, rgb = read_png(sys.argv[1])
    # four levels a channel
    levels = (rgb + 42) // 85
    codes = levels[:, :, 0] * 16 + levels[:, :, 1] * 4 + levels[:, :, 2]
    used, indices = numpy.unique(codes, return_inverse=True)
    palette = numpy.stack([used // 16, used // 4 % 4, used % 4], axis=1) * 85
    write_png(sys.argv[2], width, height, indices.reshape(height, width), palette)


if __name__ == "__main__":
    main()
