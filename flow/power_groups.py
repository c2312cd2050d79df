#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Spare ties are counted with the spares, ahead of the other ties.
CLASSES = [
    ("spare", "name", ["spare_*"]),
    ("tie", "master", ["sg13g2_tie*"]),
    ("antenna", "master", ["sg13g2_antenna*"]),
    ("fill", "master", ["sg13g2_fill_*", "sg13g2_decap_*"]),
    ("clock_tree", "name", ["clkbuf_*", "clkload*", "axi_clock_delay*"]),
    ("reset_tree", "name", ["reset_root*", "reset_tree_*", "strip_reset*", "coil_group_reset*"]),
    ("scan_en_tree", "name", ["scan_enable_tree*", "scan_enable_delay*"]),
    ("scan_port", "name", ["scan_in_buffer*", "scan_out_buffer*"]),
    ("port_buffer", "name", ["input*", "output*"]),
    ("hold", "name", ["hold*"]),
    ("design_repair", "name", ["load_slew*", "max_cap*", "fanout*", "wire*", "max_length*"]),
    ("timing_repair", "name", ["rebuffer*", "split*", "remap*", "clone*", "gate_clone*"]),
    ("eco", "name", ["eco*"]),
]


def fail(message):
    print(f"power groups: FAIL, {message}")
    sys.exit(1)


def class_of(name, master):
    for label, kind, patterns in CLASSES:
        value = master if kind == "master" else name
        if any(fnmatch.fnmatchcase(value, pattern) for pattern in patterns):
            return label
    return "synthesis"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", type=Path, help="sign-off power folder of the level")
    parser.add_argument("activity", type=Path, help="sign-off activity.tcl of the level")
    parser.add_argument("--clock", type=float, default=140e6, help="core clock frequency in Hz")
    arguments = parser.parse_args()

    table = arguments.power / "instances.tsv"
    groups_log = arguments.power / "clocks.log"
    for path in (table, groups_log, arguments.activity):
        if not path.is_file():
            fail(f"cannot read {path}")

    # sign-off's own groups: registers and cells that drive a clock
    members = {"sequential": set(), "clock": set()}
    for line in groups_log.read_text().splitlines():
        fields = line.split(" ", 2)
        if len(fields) == 3 and fields[0] == "GROUP":
            members[fields[1]].add(fields[2])
    if not members["sequential"] or not members["clock"]:
        fail(f"no GROUP lines in {groups_log}")

    # toggles per second and duty of each output pin, by instance
    toggles = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(\w+)\)" \{(\S+) (\S+)\}')
    for line in arguments.activity.read_text().splitlines():
        match = pattern.match(line)
        if match:
            instance, pin, rate, _ = match.groups()
            instance = instance.replace("\\", "")
            if pin in ("X", "Y", "Q", "GCLK"):
                toggles.setdefault(instance, []).append(float(rate))
    if not toggles:
        fail(f"no output pin activity in {arguments.activity}")

    rows = table.read_text().splitlines()
    if not rows or not rows[0].startswith("instance\tcell"):
        fail(f"unexpected header in {table}")
    groups = {}
    classes = {}
    for row in rows[1:]:
        name, master, internal, switching, leakage, total = row.split("\t")
        power = [float(internal), float(switching), float(leakage), float(total)]
        if master.startswith("RM_"):
            group = "memories"
        elif master.startswith("nbt_"):
            group = "coil_groups"
        elif name in members["clock"]:
            group = "clock_network"
        elif name in members["sequential"]:
            group = "registers"
        else:
            group = "combinational"
        label = class_of(name, master)
        for key, target in ((group, groups), ((group, label), classes)):
            entry = target.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, []])
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += power[index]
            entry[5].extend(toggles.get(name, []))

    total = sum(entry[4] for entry in groups.values())
    print(f"power {arguments.power}")
    print(f"total_mw {total * 1e3:.3f}")
    print()
    print(f"{'group':<16} {'cells':>7} {'internal_mw':>11} {'switching_mw':>12} {'leakage_mw':>10} "
          f"{'total_mw':>9} {'share':>6} {'toggles_per_cycle':>17}")
    for group in ("clock_network", "registers", "combinational", "memories", "coil_groups"):
        if group not in groups:
            continue
        cells, internal, switching, leakage, power, rates = groups[group]
        rate = sum(rates) / len(rates) / arguments.clock if rates else 0.0
        print(f"{group:<16} {cells:>7} {internal * 1e3:>11.3f} {switching * 1e3:>12.3f} {leakage * 1e3:>10.4f} "
              f"{power * 1e3:>9.3f} {power / total:>6.1%} {rate:>17.3f}")
    print()
    print(f"{'group':<16} {'class':<14} {'cells':>7} {'total_mw':>9} {'toggles_per_cycle':>17}")
    for (group, label), (cells, _, _, _, power, rates) in sorted(classes.items(), key=lambda item: -item[1][4]):
        rate = sum(rates) / len(rates) / arguments.clock if rates else 0.0
        print(f"{group:<16} {label:<14} {cells:>7} {power * 1e3:>9.3f} {rate:>17.3f}")


if __name__ == "__main__":
    main()
