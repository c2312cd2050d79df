#!/usr/bin/env python3
import argparse
import sys


def read_table(path):
    figures = {}
    slacks = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"rc correlation: FAIL, {error}")
    for line in lines:
        words = line.split(maxsplit=1)
        if len(words) != 2:
            continue
        try:
            value = float(words[0])
        except ValueError:
            figures[words[0]] = float(words[1])
            continue
        slacks[words[1]] = min(value, slacks.get(words[1], value))
    for key in ("wire_cap_pf", "pin_cap_pf", "endpoints"):
        if key not in figures:
            sys.exit(f"rc correlation: FAIL, {path} has no {key}")
    if len(slacks) != int(figures["endpoints"]):
        sys.exit(f"rc correlation: FAIL, {path} lists {len(slacks)} of {int(figures['endpoints'])} endpoints")
    return figures, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cap-limit-pct", type=float, default=5.0)
    parser.add_argument("--slack-limit-ns", type=float, default=0.2)
    parser.add_argument("--endpoints", type=int, default=200)
    parser.add_argument("--estimate-name", default="estimate")
    arguments = parser.parse_args()

    estimate, estimate_slacks = read_table(arguments.estimate)
    extracted, extracted_slacks = read_table(arguments.extracted)

    # total net capacitance counts the pins, as a driver sees it
    estimate_total = estimate["wire_cap_pf"] + estimate["pin_cap_pf"]
    extracted_total = extracted["wire_cap_pf"] + extracted["pin_cap_pf"]
    cap_error = 100 * (estimate_total / extracted_total - 1)
    wire_error = 100 * (estimate["wire_cap_pf"] / extracted["wire_cap_pf"] - 1)

    worst = sorted(extracted_slacks, key=lambda name: extracted_slacks[name])[:arguments.endpoints]
    if len(worst) < arguments.endpoints:
        sys.exit(f"rc correlation: FAIL, only {len(worst)} endpoints after extraction")
    missing = [name for name in worst if name not in estimate_slacks]
    if missing:
        sys.exit(f"rc correlation: FAIL, {len(missing)} of the worst endpoints are not timed in the estimate, {missing[0]}")
    errors = {name: estimate_slacks[name] - extracted_slacks[name] for name in worst}
    largest = max(worst, key=lambda name: abs(errors[name]))
    mean_error = sum(errors.values()) / len(errors)
    misses = [name for name in worst if abs(errors[name]) > arguments.slack_limit_ns]

    label = arguments.estimate_name
    lines = [
        f"{label}",
        f"total net capacitance: estimate {estimate_total:.1f} pF, extracted {extracted_total:.1f} pF, {cap_error:+.2f}%",
        f"wire capacitance: estimate {estimate['wire_cap_pf']:.1f} pF, extracted {extracted['wire_cap_pf']:.1f} pF, {wire_error:+.2f}%",
        f"slack error on the {len(worst)} worst endpoints: mean {mean_error:+.3f} ns, largest {errors[largest]:+.3f} ns "
        f"at {largest}, {len(misses)} over {arguments.slack_limit_ns} ns",
    ]
    table = [f"{'extracted':>10} {'estimate':>10} {'error':>8}  endpoint"]
    for name in worst:
        table.append(f"{extracted_slacks[name]:10.3f} {estimate_slacks[name]:10.3f} {errors[name]:+8.3f}  {name}")
    passed = abs(cap_error) <= arguments.cap_limit_pct and not misses
    verdict = f"rc correlation, {label}: " + ("PASS" if passed else "FAIL")
    if abs(cap_error) > arguments.cap_limit_pct:
        verdict += f", capacitance off by {cap_error:+.2f}% (limit {arguments.cap_limit_pct}%)"
    if misses:
        verdict += f", {len(misses)} endpoints off by more than {arguments.slack_limit_ns} ns"
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines + [""] + table + ["", verdict]) + "\n")
    print("\n".join(lines + [verdict]))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
