"""Counts what an ECO changed between the DEF of its start and the DEF of its result."""

import hashlib
import sys


def read_def(path):
    components = {}
    nets = {}
    special = hashlib.sha256()
    section = None
    statement = []
    for line in open(path):
        text = line.strip()
        if text.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
            section = text.split()[0]
            continue
        if text.startswith("END ") and text.split()[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = None
            continue
        if section == "SPECIALNETS":
            special.update(text.encode())
            continue
        if section is None:
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        words = " ".join(statement).split()
        statement = []
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = words[words.index("+") + 1:] if "+" in words else []
            components[name] = (master, " ".join(w for w in place if w not in ("SOURCE", "DIST", "TIMING", "+")))
        else:
            name = words[1]
            body = " ".join(words[2:])
            split = body.find("+ ROUTED")
            pins = body if split < 0 else body[:split]
            wiring = "" if split < 0 else body[split:]
            nets[name] = (pins, hashlib.sha256(wiring.encode()).hexdigest())
    return components, nets, special.hexdigest()


def is_fill(master):
    return master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_")


def main():
    start_components, start_nets, start_special = read_def(sys.argv[1])
    end_components, end_nets, end_special = read_def(sys.argv[2])

    added = sorted(set(end_components) - set(start_components))
    removed = sorted(set(start_components) - set(end_components))
    common = set(start_components) & set(end_components)
    resized = sorted(n for n in common if start_components[n][0] != end_components[n][0])
    resized_fill = [n for n in resized if is_fill(start_components[n][0])]
    resized = [n for n in resized if n not in resized_fill]
    moved = sorted(n for n in common if start_components[n][1] != end_components[n][1])

    def split(names, components):
        logic = [n for n in names if not is_fill(components[n][0])]
        return logic, len(names) - len(logic)

    added_logic, added_fill = split(added, end_components)
    removed_logic, removed_fill = split(removed, start_components)
    nets_added = sorted(set(end_nets) - set(start_nets))
    nets_removed = sorted(set(start_nets) - set(end_nets))
    rewired = sorted(n for n in set(start_nets) & set(end_nets) if start_nets[n][0] != end_nets[n][0])
    rerouted = sorted(n for n in set(start_nets) & set(end_nets) if start_nets[n][1] != end_nets[n][1])

    print("cells added: %d (and %d fill cells)" % (len(added_logic), added_fill))
    print("cells removed: %d (and %d fill cells)" % (len(removed_logic), removed_fill))
    print("cells resized: %d (and %d fill cells)" % (len(resized), len(resized_fill)))
    print("cells moved: %d" % len(moved))
    print("nets added: %d, removed: %d, with other pins: %d" % (len(nets_added), len(nets_removed), len(rewired)))
    print("nets with other wiring: %d" % len(rerouted))
    print("supply wiring: %s" % ("unchanged" if start_special == end_special else "changed"))
    for label, names, components in (("added", added_logic, end_components), ("removed", removed_logic, start_components)):
        for name in names:
            print("  %s %s %s" % (label, name, components[name][0]))
    for name in resized:
        print("  resized %s %s -> %s" % (name, start_components[name][0], end_components[name][0]))
    for name in moved:
        print("  moved %s %s -> %s" % (name, start_components[name][1], end_components[name][1]))
    for name in nets_added:
        print("  net added %s" % name)
    for name in nets_removed:
        print("  net removed %s" % name)
    for name in rerouted:
        print("  net rerouted %s" % name)


if __name__ == "__main__":
    main()
