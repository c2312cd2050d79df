#!/usr/bin/env python3
import argparse
import itertools
import os
import sys


def lines_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("*DATE"):
                yield number, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", help="parasitics folder of the extraction stage")
    parser.add_argument("run", help="parasitics folder of the whole sign-off run")
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    failures = []
    for corner in arguments.corners:
        paths = [os.path.join(folder, f"{corner}.spef") for folder in (arguments.stage, arguments.run)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            failures.append(f"{corner}: no {missing[0]}")
            continue
        for left, right in itertools.zip_longest(lines_of(paths[0]), lines_of(paths[1])):
            if left is None or right is None or left[1] != right[1]:
                where = left[0] if left else right[0]
                failures.append(f"{corner}: the files part at line {where}")
                break
    if failures:
        for failure in failures:
            print(f"same extraction: {failure}")
        print("same extraction: FAIL")
        sys.exit(1)
    print(f"same extraction: PASS, {len(arguments.corners)} corners equal but for the date")


if __name__ == "__main__":
    main()
