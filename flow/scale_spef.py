#!/usr/bin/env python3
import sys


def scale(source, target, factor):
    section = None
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET" and len(words) == 3:
                    line = f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n"
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
                    section = keyword
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            outfile.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py SOURCE TARGET FACTOR")
    scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
