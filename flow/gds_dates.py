#!/usr/bin/env python3
import sys

# GDSII record types whose data are the modification and access dates
DATED_RECORDS = {0x0102, 0x0502}


def clear_dates(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    cleared = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_dates: {path}: broken record at byte {position}")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if kind in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
            cleared += 1
        position += length
        if kind == 0x0400:
            break
    if cleared == 0:
        sys.exit(f"gds_dates: {path}: no library or structure header found")
    with open(path, "wb") as stream:
        stream.write(data)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py GDS")
    clear_dates(sys.argv[1])
