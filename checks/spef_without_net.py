#!/usr/bin/env python3
import argparse
import re
import sys

NAME = re.compile(r"^(\*\d+) (\S+)$")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a SPEF file without the parasitics of one net.")
    parser.add_argument("spef")
    parser.add_argument("copy")
    parser.add_argument("--net", required=True, help="net name as the SPEF writes it")
    args = parser.parse_args()

    index = None
    removed = 0
    skipping = False
    with open(args.spef) as source, open(args.copy, "w") as target:
        for line in source:
            if index is None and not line.startswith("*D_NET"):
                found = NAME.match(line.rstrip("\n"))
                if found and found.group(2) == args.net:
                    index = found.group(1)
            if line.startswith("*D_NET ") and line.split()[1] in (index, args.net):
                skipping = True
            if skipping:
                removed += 1
                skipping = not line.startswith("*END")
                continue
            target.write(line)
    if not removed:
        sys.exit(f"spef_without_net: no net {args.net} in {args.spef}")
    print(f"removed net {args.net} ({index or 'not mapped'}), {removed} lines")


if __name__ == "__main__":
    main()
