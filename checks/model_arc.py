#!/usr/bin/env python3
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shifted(line, delta):
    start = line.find('"')
    if start < 0:
        return line
    head, body = line[:start], line[start:]
    return head + NUMBER.sub(lambda match: f"{float(match.group()) + delta:.5f}", body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--delta", type=float, required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        lines = stream.readlines()

    # The arc stands in two timing groups, one with an sdf_cond, and the timer takes the larger
    # for late and the smaller for early paths, so both are moved.
    pin = None
    for number, line in enumerate(lines):
        if line.strip() in (f'pin("{arguments.pin}") {{', f"pin({arguments.pin}) {{"):
            pin = number
            break
    if pin is None:
        sys.exit(f"model_arc: no pin {arguments.pin}")
    groups = []
    number = pin + 1
    while number < len(lines) and not lines[number].strip().startswith("pin("):
        if lines[number].strip() == "timing() {":
            end = number + 1
            depth = 1
            while depth:
                depth += lines[end].count("{") - lines[end].count("}")
                end += 1
            if f"timing_type : {arguments.timing_type};" in "".join(lines[number:end]):
                groups.append((number, end))
            number = end
            continue
        number += 1
    if not groups:
        sys.exit(f"model_arc: pin {arguments.pin} has no {arguments.timing_type} arc")

    changed = 0
    for group in groups:
        inside = False
        for number in range(*group):
            text = lines[number].strip()
            if text.split("(")[0] in TABLES:
                inside = True
            elif inside:
                if text.startswith("values") or text.startswith('"'):
                    lines[number] = shifted(lines[number], arguments.delta)
                    changed += 1
                if text.endswith(");"):
                    inside = False
    if not changed:
        sys.exit(f"model_arc: no table values in the {arguments.timing_type} arc of {arguments.pin}")

    with open(arguments.target, "w") as stream:
        stream.writelines(lines)
    print(f"model_arc: {arguments.pin} {arguments.timing_type} moved by {arguments.delta} ns in {len(groups)} groups")


if __name__ == "__main__":
    main()
