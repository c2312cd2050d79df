"""Checks the cone edits of a functional ECO on a routed netlist against the patched synthesis."""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco_cones import Design, Netlist, equal_by_sat, read_liberty, register_key  # noqa: E402
from eco_spares import logic_function, read_cone_edits, truth_table  # noqa: E402


def write_report(path, lines):
    open(path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


# test copy of a netlist with one gate replaced by a cell of the inverse function

def complement(arguments):
    library = read_liberty(arguments.liberty)
    text = open(arguments.netlist).read()
    pattern = re.compile(r"^(\s*)(\S+)(\s+%s\s*\()(.*?)(\);)" % re.escape(arguments.gate), re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("eco reuse: FAIL, %d instances %s in %s" % (len(found), arguments.gate, arguments.netlist))
    old = found[0][1]
    old_view = library.get(old)
    new_view = library.get(arguments.cell)
    if not old_view or not new_view or not logic_function(old_view) or not logic_function(new_view):
        sys.exit("eco reuse: FAIL, %s (%s) and %s must both be single-output logic cells" % (arguments.gate, old, arguments.cell))
    inputs = old_view["inputs"]
    if sorted(inputs) != sorted(new_view["inputs"]):
        sys.exit("eco reuse: FAIL, %s and %s have other input pins" % (old, arguments.cell))
    old_output, old_function = logic_function(old_view)
    new_output, new_function = logic_function(new_view)
    mask = (1 << (1 << len(inputs))) - 1
    if truth_table(new_function, inputs) != truth_table(old_function, inputs) ^ mask:
        sys.exit("eco reuse: FAIL, %s does not compute the inverse of %s" % (arguments.cell, old))

    def swap(match):
        body = match.group(4).replace(".%s(" % old_output, ".%s(" % new_output)
        return match.group(1) + arguments.cell + match.group(3) + body + match.group(5)

    open(arguments.out, "w").write(pattern.sub(swap, text, count=1))
    print("eco reuse: %s changed from %s to %s in %s" % (arguments.gate, old, arguments.cell, arguments.out))


# routed netlist with the edits applied, against the patched synthesis

def verify(arguments):
    library = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed)
    patched = Design(Netlist(arguments.patched), library)
    cells, sinks = read_cone_edits(arguments.edits)
    lines = ["edits: %s, %d new cells, %d changed sinks" % (arguments.edits, len(cells), len(sinks))]
    if not sinks:
        lines.append("eco reuse: FAIL, the edits change no sink")
        write_report(arguments.report, lines)
        sys.exit(1)

    # instances by name, registers also by their name in synthesis, as the edit step finds them
    by_key = {}
    for name in routed.instances:
        by_key.setdefault(register_key(name), []).append(name)

    def instance(name, pin):
        if name in routed.instances:
            return name
        found = [other for other in by_key.get(name, [])
                 if pin in library.get(routed.instances[other][0], {}).get("inputs", [])
                 or pin in library.get(routed.instances[other][0], {}).get("outputs", {})]
        if len(found) != 1:
            raise ValueError("no single instance %s with pin %s in the routed netlist (%d found)" % (name, pin, len(found)))
        return found[0]

    # a pin without a net gets one, as the edit step connects it
    def net(reference):
        kind = reference[0]
        if kind == "net":
            return reference[1]
        if kind == "pin":
            name = instance(reference[1], reference[2])
            pins = routed.instances[name][1]
            if not pins.get(reference[2]):
                pins[reference[2]] = ["%s_%s" % (name, reference[2])]
            return pins[reference[2]][0]
        if kind == "port":
            if reference[1] not in routed.inputs:
                raise ValueError("no input port %s in the routed netlist" % reference[1])
            return reference[1]
        if kind == "tie":
            return "1'b%s" % reference[1]
        raise ValueError("reference %s not understood" % reference)

    sources = {}
    for cell in cells:
        pins = {}
        for pin, reference in cell["pins"].items():
            pins[pin] = [net(reference)]
            if reference[0] == "pin":
                sources[(cell["origin"], pin)] = (reference, pins[pin][0])
        routed.instances[cell["name"]] = (cell["master"], pins)
    edited_sinks = {}
    for sink in sinks:
        name = instance(sink["instance"], sink["pin"])
        routed.instances[name][1][sink["pin"]] = [net(sink["source"])]
        edited_sinks["%s/%s/0" % (register_key(name), sink["pin"])] = routed.instances[name][1][sink["pin"]][0]
    edited = Design(routed, library)

    # each net taken from the layout against the gate input it stands for
    lines.append("nets taken from the layout: %d" % len(sources))
    for (origin, pin), (reference, bit) in sorted(sources.items()):
        wanted = patched.gates[origin][1][pin][0]
        same = bit in edited.driver and equal_by_sat(edited, bit, patched, wanted)
        lines.append("  %s/%s from %s/%s (net %s): %s" % (origin, pin, reference[1], reference[2], bit,
                                                       "same function" if same else "OTHER FUNCTION"))

    patched_sinks = patched.sinks()
    failed = False
    for key in sorted(edited_sinks):
        if key not in patched_sinks:
            lines.append("eco reuse: FAIL, sink %s is not in the patched synthesis" % key)
            failed = True
            continue
        bit = edited_sinks[key]
        wanted = patched_sinks[key]
        values = edited.simulate({bit: bit})[bit]
        expected = patched.simulate({wanted: wanted})[wanted]
        same = np.array_equal(values, expected) and equal_by_sat(edited, bit, patched, wanted)
        lines.append("  sink %s: %s the patched synthesis" % (key, "equals" if same else "DIFFERS FROM"))
        failed = failed or not same
    if failed:
        lines.append("eco reuse: FAIL, the edited routed netlist differs from the patched synthesis")
        write_report(arguments.report, lines)
        sys.exit(1)
    lines.append("eco reuse: PASS, %d changed sinks of the edited routed netlist equal the patched synthesis" % len(edited_sinks))
    write_report(arguments.report, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("complement", help="copy of a netlist with one gate inverted")
    copy.add_argument("--netlist", required=True)
    copy.add_argument("--gate", required=True)
    copy.add_argument("--cell", required=True, help="cell of the inverse function, on the same input pins")
    copy.add_argument("--liberty", nargs="+", required=True)
    copy.add_argument("--out", required=True)
    check = commands.add_parser("verify", help="edits on the routed netlist against the patched synthesis")
    check.add_argument("--routed", required=True, help="routed netlist that the edits are made on")
    check.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    check.add_argument("--edits", required=True, help="edits written by flow/eco_cones.py")
    check.add_argument("--liberty", nargs="+", required=True)
    check.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "complement":
        complement(arguments)
    else:
        verify(arguments)


if __name__ == "__main__":
    main()
