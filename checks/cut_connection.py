#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a gate netlist with one pin tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", help="Verilog constant, such as 1'b0")
    parser.add_argument("--net-of", help="INSTANCE/PIN whose net takes the place of the connection")
    parser.add_argument("--instance", default="*", help="pattern of the instance name")
    parser.add_argument("--cell", default="*", help="pattern of the cell name")
    parser.add_argument("--index", type=int, default=0, help="which of the matching instances")
    args = parser.parse_args()

    if (args.value is None) == (args.net_of is None):
        sys.exit("cut_connection: give exactly one of --value and --net-of")

    with open(args.netlist) as source:
        text = source.read()
    pin = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(args.pin))

    value = args.value
    if args.net_of:
        owner, owner_pin = args.net_of.rsplit("/", 1)
        owner_connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(owner_pin))
        for found in INSTANCE.finditer(text):
            name = found.group(3)
            if (name[1:] if name.startswith("\\") else name) == owner:
                connection = owner_connection.search(found.group(4))
                if connection and connection.group(1).strip():
                    value = connection.group(1)
                break
        if value is None:
            sys.exit(f"cut_connection: no net on {args.net_of}")

    matches = []
    for found in INSTANCE.finditer(text):
        cell, name, body = found.group(2), found.group(3), found.group(4)
        plain = name[1:] if name.startswith("\\") else name
        if not fnmatch.fnmatchcase(cell, args.cell) or not fnmatch.fnmatchcase(plain, args.instance):
            continue
        connection = pin.search(body)
        if connection and connection.group(1).strip():
            matches.append((found, connection))
    if len(matches) <= args.index:
        sys.exit(f"cut_connection: {len(matches)} instances match, none at index {args.index}")

    found, connection = matches[args.index]
    start = found.start(4) + connection.start(1)
    end = found.start(4) + connection.end(1)
    with open(args.copy, "w") as target:
        target.write(text[:start] + value + text[end:])
    print(f"cut {found.group(3)}/{args.pin} ({found.group(2)}), was {connection.group(1).strip()}, now {value.strip()}")


if __name__ == "__main__":
    main()
