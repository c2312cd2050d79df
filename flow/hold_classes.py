#!/usr/bin/env python3

import argparse
import csv
import statistics
import sys
from pathlib import Path

MARGIN = 0.15


def fail(message):
    print(f"hold classes: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open() as handle:
        rows = {row["buffer"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        fail(f"no hold buffer in {path}")
    return rows


def signoff_slacks(path):
    """Worst hold slack of each endpoint in one sign-off timing run."""
    if not path.is_file():
        fail(f"cannot read {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            end = fields[5].replace("\\", "")
            slacks[end] = min(float(fields[4]), slacks.get(end, float("inf")))
    if not slacks:
        fail(f"no hold slack in {path}")
    return slacks


def path_class(row):
    start, end = row["start_kind"], row["end_kind"]
    launch, capture = row["launch"], row["capture"]
    if end == "scan_input":
        return "scan hop into scan input"
    if end == "scan_enable":
        return "scan_en port to scan enable"
    if launch != capture and "-" not in (launch, capture):
        return f"{launch} to {capture}"
    if start == "port":
        return f"port to {end.replace('register_d', 'register')}"
    if end == "port":
        return f"{start.replace('register_Q', 'register')} to port"
    if end == "ram":
        return "into RAM pins"
    if start == "ram":
        return "from RAM outputs"
    if start == "group" or end == "group":
        return "coil group pins"
    if end == "register_d":
        return "register to register D"
    return f"{start} to {end}"


def mode_of(row):
    # scan_en is a case constant in both sign-off modes, so its own paths are the flow's alone
    if row["end_kind"] == "scan_enable":
        return "flow"
    if row["end_kind"] == "scan_input":
        return "shift"
    if row["end_kind"] == "register_d":
        return "func"
    return "both"


def median(values):
    return statistics.median(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fast", type=Path, help="table of the fast corner")
    parser.add_argument("slow", type=Path, help="table of the slow corner")
    parser.add_argument("--func", type=Path, required=True, help="sign-off sta.tsv, func mode, fast corner")
    parser.add_argument("--shift", type=Path, required=True, help="sign-off sta.tsv, shift mode, fast corner")
    arguments = parser.parse_args()

    fast = read_table(arguments.fast)
    slow = read_table(arguments.slow)
    if fast.keys() != slow.keys():
        fail("the two corners list different hold buffers")
    signoff = {"func": signoff_slacks(arguments.func), "shift": signoff_slacks(arguments.shift)}

    classes = {}
    unconstrained = 0
    for name, row in fast.items():
        if row["slack"] == "-":
            unconstrained += 1
            continue
        label = path_class(row)
        entry = classes.setdefault(label, {"buffers": 0, "rows": [], "ends": {}, "corner": {"fast": 0, "slow": 0}})
        entry["buffers"] += 1
        entry["ends"][row["end"]] = row
        corner = "fast" if float(row["slack"]) <= float(slow[name]["slack"]) or slow[name]["slack"] == "-" else "slow"
        entry["corner"][corner] += 1

    print(f"hold buffers {len(fast)}, on no constrained path {unconstrained}")
    print("figures are medians over the endpoints of a class, in ns, fast corner with the flow's constraints")
    print("skew = capture clock arrival - launch clock arrival; need = skew + hold_time + uncertainty"
          f" + {MARGIN} margin + pessimism - clock_to_q (pessimism is the reconvergence credit, negative)")
    header = ["class", "mode", "buffers", "ends", "fast/slow", "launch", "capture", "skew", "clock_to_q", "hold_time",
              "uncertainty", "pessimism", "need", "hold_delay", "slack", "slack_min", "signoff_min", "distance_um"]
    print("\t".join(header))
    for label, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        ends = list(entry["ends"].values())
        modes = sorted({mode_of(row) for row in ends})

        def column(key):
            return [float(row[key]) for row in ends]

        skew = [float(row["capture_arrival"]) - float(row["launch_arrival"]) for row in ends]
        need = [s + float(row["hold_time"]) + float(row["uncertainty"]) + MARGIN + float(row["pessimism"])
                - float(row["clock_to_q"]) for s, row in zip(skew, ends)]
        signed = []
        for row in ends:
            for mode in ("func", "shift"):
                if row["end"] in signoff[mode] and (mode_of(row) in (mode, "both")):
                    signed.append(signoff[mode][row["end"]])
        print("\t".join([label, "+".join(modes), str(entry["buffers"]), str(len(ends)),
                         f"{entry['corner']['fast']}/{entry['corner']['slow']}"]
                        + [f"{median(values):.3f}" for values in (column("launch_arrival"), column("capture_arrival"), skew,
                                                                 column("clock_to_q"), column("hold_time"),
                                                                 column("uncertainty"), column("pessimism"), need,
                                                                 column("hold_delay"), column("slack"))]
                        + [f"{min(column('slack')):.3f}", f"{min(signed):.3f}" if signed else "-",
                           f"{median(column('distance_um')):.0f}"]))

    # scan hops: skew and distance, and whether both flops hang from one clock leaf
    hops = classes.get("scan hop into scan input")
    if hops:
        ends = list(hops["ends"].values())
        skew = sorted(float(row["capture_arrival"]) - float(row["launch_arrival"]) for row in ends)
        distance = sorted(float(row["distance_um"]) for row in ends)
        same = [row for row in ends if row["launch_leaf"] == row["capture_leaf"]]
        print()
        print(f"scan hops with hold buffers {len(ends)}, launch and capture on one clock leaf {len(same)}")
        for name, values in (("skew_ns", skew), ("distance_um", distance)):
            quantiles = [values[int(q * (len(values) - 1))] for q in (0.0, 0.1, 0.25, 0.5, 0.75, 0.9, 1.0)]
            print(name + " min p10 p25 p50 p75 p90 max " + " ".join(f"{value:.3f}" for value in quantiles))
        bins = [(-1.0, 0.0), (0.0, 0.05), (0.05, 0.1), (0.1, 0.2), (0.2, 0.3), (0.3, 10.0)]
        print("skew_bin_ns hops buffers_per_hop median_distance_um")
        for low, high in bins:
            members = [row for row in ends
                       if low <= float(row["capture_arrival"]) - float(row["launch_arrival"]) < high]
            if members:
                print(f"{low:.2f}..{high:.2f} {len(members)} "
                      f"{statistics.mean(int(row['hold_buffers']) for row in members):.2f} "
                      f"{median([float(row['distance_um']) for row in members]):.0f}")


if __name__ == "__main__":
    main()
