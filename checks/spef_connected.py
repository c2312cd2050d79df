"""Tells whether each named net of a SPEF file is one resistor network that reaches all of its pins."""

import argparse
import re
import sys


def read_nets(path, names):
    wanted = set(names)
    name_map = {}
    nets = {}
    current = None
    section = None
    with open(path, errors="replace") as spef:
        for line in spef:
            text = line.strip()
            if text.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)$", text)
                if match:
                    name_map[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if text and not text.startswith("*D_NET"):
                    section = None
            if text.startswith("*D_NET"):
                token = text.split()[1]
                name = name_map.get(token, token).replace("\\", "")
                if name in wanted:
                    current = {"token": token, "pins": [], "resistors": []}
                    nets[name] = current
                else:
                    current = None
                section = None
                continue
            if current is None:
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                section = text
            elif text == "*END":
                current = None
            elif section == "*CONN" and text.startswith(("*I", "*P")):
                current["pins"].append(text.split()[1])
            elif section == "*RES" and text:
                fields = text.split()
                current["resistors"].append((fields[1], fields[2]))
    return nets


def components(pins, resistors):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in resistors:
        parent[find(a)] = find(b)
    return len({find(pin) for pin in pins})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    nets = read_nets(args.spef, args.nets)
    failed = 0
    for name in args.nets:
        if name not in nets:
            print(f"{name}: not in {args.spef}")
            failed += 1
            continue
        net = nets[name]
        if len(net["pins"]) < 2 or not net["resistors"]:
            print(f"{name}: {len(net['pins'])} pins and {len(net['resistors'])} resistors, nothing to join")
            failed += 1
            continue
        count = components(net["pins"], net["resistors"])
        print(f"{name}: {len(net['pins'])} pins, {len(net['resistors'])} resistors, {count} networks")
        if count != 1:
            failed += 1
    print(f"spef networks: {'PASS' if failed == 0 else f'FAIL, {failed} of {len(args.nets)} nets split or missing'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
