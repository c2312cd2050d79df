"""Splits each path of a report_checks report (full_clock_expanded, with input pins, fanout,
cap and slew) into the clock arrivals, the cells, the repair buffers and the wires, in ns.

usage: python3 flow/path_stages.py setup_paths.rpt [OTHER.rpt]

With a second report, the endpoints of the first are looked up in it and the differences
printed below each path.
"""

import re
import sys

BUFFER_KINDS = ("fanout", "rebuffer", "load_slew", "max_cap", "split", "wire", "hold", "input", "output")
ROW = re.compile(r"^\s*(?P<numbers>(?:-?\d+\.\d+\s+|\d+\s+)+)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)")
FIELDS = ("launch", "clock_to_q", "fanout", "rebuffer", "other_buffers", "cells", "wires",
          "capture", "uncertainty", "pessimism", "setup", "slack")
LABELS = ("launch", "clk-q", "fanout*", "rebuf*", "buffers", "cells", "wires",
          "capture", "uncert", "crpr", "setup", "slack")


def buffer_kind(instance):
    for kind in BUFFER_KINDS:
        if re.fullmatch(kind + r"\d+", instance):
            return kind
    return None


def read_paths(path):
    text = open(path).read()
    blocks = [block for block in text.split("Startpoint: ")[1:] if "slack (" in block]
    if not blocks:
        sys.exit(f"path_stages: no path in {path}")
    paths = []
    for block in blocks:
        paths.append(split_path(block, path))
    return paths


def split_path(block, source):
    endpoint = re.search(r"Endpoint: (\S+)", block).group(1)
    startpoint = block.split()[0]
    arrival, required = block.split("data arrival time", 1)
    stages = dict.fromkeys(FIELDS, 0.0)
    stages["endpoint"] = endpoint
    stages["startpoint"] = startpoint
    stages["buffers"] = []
    launched = False
    for line in arrival.splitlines():
        row = ROW.match(line)
        if not row:
            continue
        numbers = row.group("numbers").split()
        delay, time = float(numbers[-2]), float(numbers[-1])
        pin, cell = row.group("pin"), row.group("cell")
        instance = pin.rsplit("/", 1)[0]
        if not launched:
            if instance == startpoint and len(numbers) == 3:
                stages["launch"] = time
                launched = True
            continue
        is_output = len(numbers) == 5
        if not is_output:
            stages["wires"] += delay
        elif instance == startpoint:
            stages["clock_to_q"] += delay
        else:
            kind = buffer_kind(instance)
            if kind in ("fanout", "rebuffer"):
                stages[kind] += delay
            elif kind:
                stages["other_buffers"] += delay
            else:
                stages["cells"] += delay
            if kind:
                stages["buffers"].append(f"{instance} {cell} fanout {numbers[0]} {delay:.3f}")
    if not launched:
        sys.exit(f"path_stages: no clock pin of {startpoint} in {source}")
    period = None
    clock_pin = None
    for line in required.splitlines():
        if period is None and "(rise edge)" in line:
            period = float(re.findall(r"-?\d+\.\d+", line)[0])
        row = ROW.match(line)
        if row and clock_pin is None:
            stages["capture"] = float(row.group("numbers").split()[-1]) - period
        if line.rstrip().endswith("clock uncertainty"):
            clock_pin = True
        for name, label in (("uncertainty", "clock uncertainty"), ("pessimism", "clock reconvergence pessimism"),
                            ("setup", "library setup time")):
            if line.rstrip().endswith(label):
                stages[name] = float(re.findall(r"-?\d+\.\d+", line)[0])
        if line.rstrip().endswith("(MET)") or line.rstrip().endswith("(VIOLATED)"):
            stages["slack"] = float(re.findall(r"-?\d+\.\d+", line)[0])
    if period is None or clock_pin is None:
        sys.exit(f"path_stages: no capture clock for {endpoint} in {source}")

    # every row must be counted once
    reported_arrival = float(re.findall(r"-?\d+\.\d+", arrival.splitlines()[-1])[-1])
    arrival_sum = sum(stages[name] for name in FIELDS[:7])
    required_sum = period + sum(stages[name] for name in FIELDS[7:11])
    if abs(arrival_sum - reported_arrival) > 0.002 or abs(required_sum - arrival_sum - stages["slack"]) > 0.002:
        sys.exit(f"path_stages: the stages of {endpoint} in {source} do not add up to its arrival and slack")
    return stages


def line_of(stages):
    return "  ".join(f"{stages[name]:7.3f}" for name in FIELDS)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    paths = read_paths(sys.argv[1])
    others = {}
    if len(sys.argv) == 3:
        others = {stages["endpoint"]: stages for stages in read_paths(sys.argv[2])}
    print("  ".join(f"{label:>7}" for label in LABELS) + "  endpoint")
    for stages in paths:
        print(line_of(stages) + "  " + stages["endpoint"])
        for buffer in stages["buffers"]:
            print(" " * 10 + buffer)
        other = others.get(stages["endpoint"])
        if other:
            difference = {name: stages[name] - other[name] for name in FIELDS}
            print(line_of(difference) + "  difference to the second report")


if __name__ == "__main__":
    main()
