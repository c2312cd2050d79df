#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"stage margins: FAIL, {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    count = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        words = line.split(maxsplit=1)
        if len(words) != 2:
            continue
        if words[0] == "endpoints":
            count = int(words[1])
            continue
        try:
            value = float(words[0])
        except ValueError:
            continue
        slacks[words[1]] = min(value, slacks.get(words[1], value))
    if count is None or count != len(slacks) or count == 0:
        fail(f"{path} is incomplete")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final")
    parser.add_argument("stages", nargs="+", help="NAME:MARGIN_NS:TABLE")
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", type=int, default=200)
    arguments = parser.parse_args()

    final = read_slacks(arguments.final)
    lines = []
    passed = True
    for entry in arguments.stages:
        try:
            stage, margin, path = entry.split(":", 2)
            margin = float(margin)
        except ValueError:
            fail(f"stage {entry} is not NAME:MARGIN_NS:TABLE")
        slacks = read_slacks(path)
        common = [name for name in slacks if name in final]
        if len(common) < 0.95 * len(final):
            fail(f"{stage}: only {len(common)} of {len(final)} endpoints are timed at both stages")

        # an endpoint that met its margin at the stage must meet setup after extraction
        broken = [name for name in common if slacks[name] >= margin and final[name] < 0.0]

        # The routed block may have slack everywhere, so the margin is also held to the estimate
        # error of the endpoints that are critical at the stage or after extraction.
        critical = set(sorted(common, key=lambda name: slacks[name])[:arguments.endpoints])
        critical |= set(sorted(common, key=lambda name: final[name])[:arguments.endpoints])
        optimism = {name: slacks[name] - final[name] for name in critical}
        worst = max(optimism, key=lambda name: optimism[name])
        exceeded = [name for name in critical if optimism[name] > margin]
        mean = sum(optimism.values()) / len(optimism)

        lines.append(f"{stage}: margin {margin:.3f} ns, {len(common)} endpoints, "
                     f"{len(broken)} met the margin and fail after extraction")
        lines.append(f"{stage}: {len(critical)} critical endpoints, estimate optimistic by {mean:+.3f} ns on average, "
                     f"by {optimism[worst]:+.3f} ns at worst ({worst}), {len(exceeded)} beyond the margin")
        for name in broken[:10]:
            lines.append(f"{stage}: broken {name} {slacks[name]:.3f} -> {final[name]:.3f}")
        for name in sorted(exceeded, key=lambda name: -optimism[name])[:10]:
            lines.append(f"{stage}: beyond margin {name} {slacks[name]:.3f} -> {final[name]:.3f}")
        if broken or exceeded:
            passed = False

    verdict = "stage margins: " + ("PASS" if passed else "FAIL")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines + [verdict]) + "\n")
    print("\n".join(lines + [verdict]))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
