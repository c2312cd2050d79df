#!/usr/bin/env python3
import argparse
import sys

FIGURES = ("setup", "hold", "output_max", "output_min")


def load(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            interface, port, clock, figure, value = line.split()
            figures[(port, clock, figure)] = (interface, float(value))
    if not figures:
        sys.exit(f"model check: FAIL, no figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--optimistic-ns", type=float, required=True)
    parser.add_argument("--pessimistic-ns", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    flat = load(arguments.flat)
    model = load(arguments.model)
    faults = []
    worst = {}
    for key in sorted(flat):
        port, clock, figure = key
        interface, flat_value = flat[key]
        if key not in model:
            faults.append(f"{port} {figure} against {clock}: no arc in the model")
            continue
        model_value = model[key][1]

        # Positive optimism means that the model promises more than the flat netlist gives:
        # a smaller setup, hold or latest output, or a later earliest output.
        optimism = flat_value - model_value
        if figure == "output_min":
            optimism = -optimism
        if optimism > arguments.optimistic_ns:
            faults.append(f"{port} {figure} against {clock}: model {model_value:.4f}, flat {flat_value:.4f} ns, optimistic")
        if -optimism > arguments.pessimistic_ns:
            faults.append(f"{port} {figure} against {clock}: model {model_value:.4f}, flat {flat_value:.4f} ns, pessimistic")
        entry = worst.setdefault((interface, figure), {"count": 0, "optimism": None, "pessimism": None})
        entry["count"] += 1
        if entry["optimism"] is None or optimism > entry["optimism"][0]:
            entry["optimism"] = (optimism, port)
        if entry["pessimism"] is None or -optimism > entry["pessimism"][0]:
            entry["pessimism"] = (-optimism, port)
    extra = sorted(set(model) - set(flat))

    lines = [f"corner {arguments.corner}, model minus flat, limits {arguments.optimistic_ns} ns optimistic "
             f"and {arguments.pessimistic_ns} ns pessimistic",
             f"{'interface':<10} {'figure':<11} {'ports':>5} {'optimistic':>11} {'port':<22} {'pessimistic':>11} {'port':<22}"]
    for (interface, figure), entry in sorted(worst.items(), key=lambda item: (item[0][0], FIGURES.index(item[0][1]))):
        optimism, optimistic_port = entry["optimism"]
        pessimism, pessimistic_port = entry["pessimism"]
        lines.append(f"{interface:<10} {figure:<11} {entry['count']:>5} {optimism:>11.4f} {optimistic_port:<22} "
                     f"{pessimism:>11.4f} {pessimistic_port:<22}")
    for port, clock, figure in extra:
        lines.append(f"note: {port} {figure} against {clock} is in the model only")
    lines.extend(f"fault: {fault}" for fault in faults)
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"model check {arguments.corner}: {verdict}, {len(faults)} faults over {len(flat)} figures")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2] + [line for line in lines[2:] if not line.startswith("fault")][:40]))
    for fault in faults[:10]:
        print(f"fault: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
