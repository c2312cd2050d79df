#!/usr/bin/env python3
"""Gives each input pin of a level's LEF abstract its gate area on every metal layer that the
level's own wiring of that pin uses.

The abstract writer names one layer for the gate area, the highest that the wiring reaches, so
the antenna repair of the level above counts the gate only on that layer, while sign-off counts
it on every layer. The routed DEF of the level gives the layers of each pin's net.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"abstract antenna: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    """Pin name to net name, and net name to the metal layers of its wiring."""
    pin_nets = {}
    net_layers = {}
    section = None
    statement = []
    for line in path.read_text().splitlines():
        text = line.strip()
        if text.startswith("PINS "):
            section = "pins"
            continue
        if text.startswith("NETS "):
            section = "nets"
            continue
        if text.startswith("END PINS") or text.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        words = " ".join(statement).split()
        statement = []
        if not words or words[0] != "-":
            continue
        if section == "pins":
            if "+" in words and "NET" in words:
                pin_nets[words[1]] = words[words.index("NET") + 1]
        else:
            layers = set()
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layers.add(words[index + 1])
            net_layers[words[1]] = layers
    return pin_nets, net_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path, help="abstract to rewrite in place")
    parser.add_argument("def_file", type=Path, help="routed DEF of the level")
    parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2",
                        help="metal layers from the bottom up")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.def_file):
        if not path.is_file():
            fail(f"cannot read {path}")
    stack = arguments.layers.split()
    pin_nets, net_layers = read_def(arguments.def_file)
    if not pin_nets or not net_layers:
        fail(f"no PINS or NETS in {arguments.def_file}")

    lines = arguments.lef.read_text().splitlines()
    output = []
    pin = None
    direction = None
    changed = 0
    for line in lines:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            direction = None
        match = re.match(r"\s*DIRECTION\s+(\w+)", line)
        if match and pin is not None:
            direction = match.group(1)
        if pin is not None and re.match(r"\s*END\s+" + re.escape(pin) + r"\s*$", line):
            pin = None
        match = re.match(r"(\s*)ANTENNAGATEAREA\s+([\d.]+)\s+LAYER\s+(\S+)\s*;", line)
        if match and pin is not None and direction == "INPUT":
            indent, area, layer = match.group(1), match.group(2), match.group(3)
            if output and output[-1].strip().startswith("ANTENNAGATEAREA"):
                continue
            net = pin_nets.get(pin)
            if net is None or net not in net_layers:
                fail(f"pin {pin} has no routed net in {arguments.def_file}")
            used = [name for name in stack if name in net_layers[net]]
            if layer not in used:
                used.append(layer)
            used.sort(key=stack.index)
            for name in used:
                output.append(f"{indent}ANTENNAGATEAREA {area} LAYER {name} ;")
            changed += 1
            continue
        output.append(line)

    if changed == 0:
        fail(f"no input pin with a gate area in {arguments.lef}")
    arguments.lef.write_text("\n".join(output) + "\n")
    print(f"abstract antenna: gate area on the wiring's layers for {changed} input pins")


if __name__ == "__main__":
    main()
