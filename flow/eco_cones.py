"""Finds the logic that a functional ECO changes, and writes the edits that carry it into a layout.

Sources (register, macro and hardened block outputs, input ports and constants) pair by name
between the two synthesized netlists. A register, clock gate, macro or hardened block input, or
an output port, is changed when its value differs in a random simulation of both netlists, or,
where the cones differ in structure and simulation finds no difference, when a SAT solver finds
source values that set it apart. Its fan-in cone in the patched
netlist, up to those sources, is written out as new cells and nets for the layout, where the
old cone stays until the sweep removes what no longer drives anything. Nets that the layout
already computes are taken from it, each checked on the layout's routed netlist.
"""

import argparse
import hashlib
import re
import sys

import numpy as np
from pysat.solvers import Solver

WORDS = 64
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|sdfbbp|dlh|dll|slgcp|lgcp|sighold)")


# Liberty: directions and functions of the cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in open(path, errors="replace"):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match and cell is None:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match and pin is not None and depth == pin_depth + 1:
                    direction = match.group(1)
                    if direction == "input":
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin is not None and depth == pin_depth + 1:
                    cell["outputs"][pin] = match.group(1)
                if text.startswith(("ff", "latch", "statetable", "clock_gating_integrated_cell")):
                    cell["sequential"] = True
            depth += line.count("{") - line.count("}")
            if cell is not None and pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "zero", expression)
    expression = re.sub(r"\b1\b", "one", expression)
    return compile(expression, "<function>", "eval")


# gate-level Verilog of one flat module

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        for statement in self.statements(text):
            self.parse(statement)

    @staticmethod
    def statements(text):
        start = 0
        i = 0
        while i < len(text):
            c = text[i]
            if c == "\\":
                while i < len(text) and not text[i].isspace():
                    i += 1
                continue
            if c == ";":
                yield text[start:i].strip()
                start = i + 1
            i += 1

    def parse(self, statement):
        if not statement or statement.startswith(("module", "endmodule")):
            if statement.startswith("endmodule"):
                rest = statement[len("endmodule"):].strip()
                if rest:
                    self.parse(rest)
            return
        match = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if match:
            kind = match.group(1)
            for name in match.group(5).split(","):
                name = self.identifier(name.strip())
                if match.group(2):
                    self.ranges[name] = (int(match.group(3)), int(match.group(4)))
                    bits = self.expand(name)
                else:
                    bits = [name]
                if kind == "input":
                    self.inputs += bits
                elif kind == "output":
                    self.outputs += bits
            return
        match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            self.aliases.append((self.bits(match.group(1)), self.bits(match.group(2))))
            return
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError("unparsed statement: %s" % statement[:120])
        cell = match.group(1)
        name = self.identifier(match.group(2))
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", match.group(3)):
            pins[pin] = self.bits(expression)
        self.instances[name] = (cell, pins)

    @staticmethod
    def identifier(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    def expand(self, name):
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            result = []
            for part in self.split_concatenation(inner):
                result += self.bits(part)
            return result
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> i) & 1) for i in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        match = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+)\]$", expression)
        if match:
            return ["%s[%s]" % (match.group(1), match.group(2))]
        match = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (match.group(1), i) for i in range(high, low + step, step)]
        if expression in self.ranges:
            return self.expand(expression)
        return [expression]

    @staticmethod
    def split_concatenation(text):
        parts = []
        depth = 0
        current = ""
        i = 0
        while i < len(text):
            c = text[i]
            if c == "\\":
                j = i
                while j < len(text) and not text[j].isspace():
                    j += 1
                current += text[i:j] + " "
                i = j
                continue
            if c == "{":
                depth += 1
            elif c == "}":
                depth -= 1
            if c == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += c
            i += 1
        if current.strip():
            parts.append(current)
        return parts


def register_key(name):
    """Instance name without the suffix that synthesis gives a register's cell type."""
    return name.split("$")[0]


class Design:
    """A netlist with every net bit's driver, and its cells split into logic and the rest."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.gates = {}
        self.boundary = {}
        for name, (cell, pins) in netlist.instances.items():
            view = library.get(cell)
            combinational = (view is not None and not view["sequential"] and not SEQUENTIAL.match(cell)
                             and all(view["outputs"].get(pin) for pin in view["outputs"]))
            outputs = view["outputs"] if view else {}
            for pin, bits in pins.items():
                if pin in outputs:
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, index)
            if combinational:
                self.gates[name] = (cell, pins)
            else:
                self.boundary[name] = (cell, pins)
        for target, source in netlist.aliases:
            for t, s in zip(target, source):
                self.driver[t] = ("alias", s, 0)

    def source_name(self, bit):
        """Name of a source bit that is the same in both designs, or None for a gate output."""
        if bit.startswith("1'b"):
            return bit
        driver = self.driver.get(bit)
        if driver is None:
            if bit in self.netlist.inputs:
                return "port:" + bit
            return "undriven:" + bit
        name, pin, index = driver
        if name == "alias":
            return self.source_name(pin)
        if name in self.gates:
            return None
        return "pin:%s/%s/%d" % (register_key(name), pin, index)

    def sinks(self):
        result = {}
        for name, (cell, pins) in self.boundary.items():
            view = self.library.get(cell)
            if view is None:
                raise ValueError("no Liberty view of %s (%s)" % (cell, name))
            for pin in sorted(pins):
                if pin in view["outputs"]:
                    continue
                for index, bit in enumerate(pins[pin]):
                    result["%s/%s/%d" % (register_key(name), pin, index)] = bit
        for bit in self.netlist.outputs:
            result["port:" + bit] = bit
        return result

    def simulate(self, bits_needed):
        values = self.values = getattr(self, "values", {})
        zero = np.zeros(WORDS, dtype=np.uint64)
        one = ~zero
        functions = {}

        def source_value(name):
            if name == "1'b0":
                return zero
            if name == "1'b1":
                return one
            # a flop's inverted output is the inverse of its output, whichever one synthesis used
            if name.endswith("/Q_N/0"):
                return ~source_value(name[:-len("/Q_N/0")] + "/Q/0")
            seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
            return np.random.default_rng(seed).integers(0, 2**64, WORDS, dtype=np.uint64)

        def value(bit):
            stack = [bit]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                name = self.source_name(current)
                if name is not None:
                    values[current] = source_value(name)
                    stack.pop()
                    continue
                driver = self.driver[current]
                if driver[0] == "alias":
                    if driver[1] in values:
                        values[current] = values[driver[1]]
                        stack.pop()
                    else:
                        stack.append(driver[1])
                    continue
                gate, pin, _ = driver
                cell, pins = self.gates[gate]
                view = self.library[cell]
                missing = [b for p in view["inputs"] for b in pins.get(p, []) if b not in values]
                if missing:
                    stack.extend(missing)
                    continue
                env = {p: values[pins[p][0]] for p in view["inputs"] if p in pins}
                env["zero"] = zero
                env["one"] = one
                for output, function in view["outputs"].items():
                    key = (cell, output)
                    if key not in functions:
                        functions[key] = compile_function(function)
                    for out_bit in pins.get(output, []):
                        values[out_bit] = np.asarray(eval(functions[key], {}, env), dtype=np.uint64)
                if current not in values:
                    raise ValueError("gate %s leaves %s undriven" % (gate, current))
                stack.pop()
            return values[bit]

        return {key: value(bit) for key, bit in bits_needed.items()}

    def structure(self, bit, memo):
        """Hash of a bit's cone, equal for equal cells wired alike from equal sources."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            name = self.source_name(current)
            if name is not None:
                memo[current] = name
                stack.pop()
                continue
            driver = self.driver[current]
            if driver[0] == "alias":
                if driver[1] in memo:
                    memo[current] = memo[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            gate, pin, _ = driver
            cell, pins = self.gates[gate]
            inputs = [b for p in self.library[cell]["inputs"] for b in pins.get(p, [])]
            missing = [b for b in inputs if b not in memo]
            if missing:
                stack.extend(missing)
                continue
            text = "%s/%s(%s)" % (cell, pin, ",".join(memo[b] for b in inputs))
            memo[current] = hashlib.sha256(text.encode()).hexdigest()[:24]
            stack.pop()
        return memo[bit]

    def clauses(self, bit, variables, sources, encoded):
        """CNF of a bit's cone, one variable per net and per source name, as clause lists."""
        result = []
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in variables:
                continue
            name = self.source_name(current)
            if name is not None:
                if name.endswith("/Q_N/0"):
                    name = name[:-len("/Q_N/0")] + "/Q/0"
                    inverted = True
                else:
                    inverted = False
                if name not in sources:
                    sources[name] = len(encoded) + 1
                    encoded.append(name)
                    if name in ("1'b0", "1'b1"):
                        result.append([sources[name] if name == "1'b1" else -sources[name]])
                variables[current] = -sources[name] if inverted else sources[name]
                continue
            driver = self.driver[current]
            if driver[0] == "alias":
                if driver[1] in variables:
                    variables[current] = variables[driver[1]]
                else:
                    stack.extend([current, driver[1]])
                continue
            gate, pin, _ = driver
            cell, pins = self.gates[gate]
            view = self.library[cell]
            inputs = [p for p in view["inputs"] if p in pins]
            missing = [pins[p][0] for p in inputs if pins[p][0] not in variables]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            output = len(encoded) + 1
            encoded.append(current)
            variables[current] = output
            function = compile_function(view["outputs"][pin])
            for row in range(1 << len(inputs)):
                env = {p: -1 if row >> i & 1 else 0 for i, p in enumerate(inputs)}
                env["zero"] = 0
                env["one"] = -1
                value = eval(function, {}, env) & 1
                clause = [-variables[pins[p][0]] if row >> i & 1 else variables[pins[p][0]] for i, p in enumerate(inputs)]
                clause.append(output if value else -output)
                result.append(clause)
        return result

    def cone(self, bit, gates, sources):
        """Gates of the logic cone behind a bit, and the sources at its edge."""
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            name = self.source_name(current)
            if name is not None:
                sources[current] = name
                continue
            driver = self.driver[current]
            if driver[0] == "alias":
                stack.append(driver[1])
                continue
            gate = driver[0]
            if gate in gates:
                continue
            gates.add(gate)
            cell, pins = self.gates[gate]
            for pin in self.library[cell]["inputs"]:
                stack.extend(pins.get(pin, []))


def equal_by_sat(first, first_bit, second, second_bit):
    """True where two bits of two designs compute the same function of their common sources."""
    with Solver(name="g4") as solver:
        first_variables = {}
        second_variables = {}
        sources = {}
        encoded = []
        for clause in first.clauses(first_bit, first_variables, sources, encoded):
            solver.add_clause(clause)
        for clause in second.clauses(second_bit, second_variables, sources, encoded):
            solver.add_clause(clause)
        x = first_variables[first_bit]
        y = second_variables[second_bit]
        solver.add_clause([x, y])
        solver.add_clause([-x, -y])
        return not solver.solve()


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--layout-def", help="DEF of the layout, whose gates may serve the new logic")
    parser.add_argument("--layout-netlist", help="routed netlist of the layout, on which every net taken from it is checked")
    parser.add_argument("--edits", required=True, help="Tcl list of the edits, read by the cone step")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.layout_def and not arguments.layout_netlist:
        parser.error("--layout-def needs --layout-netlist, since no net is taken from the layout unchecked")

    library = read_liberty(arguments.liberty)
    frozen = Design(Netlist(arguments.frozen), library)
    patched = Design(Netlist(arguments.patched), library)

    frozen_sinks = frozen.sinks()
    patched_sinks = patched.sinks()
    lines = []
    only_frozen = sorted(set(frozen_sinks) - set(patched_sinks))
    only_patched = sorted(set(patched_sinks) - set(frozen_sinks))
    if only_frozen or only_patched:
        for key in only_frozen:
            lines.append("only in the frozen netlist: %s" % key)
        for key in only_patched:
            lines.append("only in the patched netlist: %s" % key)
        lines.append("eco cones: FAIL, the designs differ in their registers, macros or ports; "
                     "a register that a patch adds or removes is not handled")
        open(arguments.report, "w").write("\n".join(lines) + "\n")
        print("\n".join(lines[-20:]))
        sys.exit(1)

    frozen_values = frozen.simulate(frozen_sinks)
    patched_values = patched.simulate(patched_sinks)
    changed = set(key for key in patched_sinks if not np.array_equal(frozen_values[key], patched_values[key]))
    simulated = len(changed)

    # cones of another structure, proved equal or set apart by SAT
    frozen_memo = {}
    patched_memo = {}
    restructured = [key for key in sorted(patched_sinks) if key not in changed
                    and frozen.structure(frozen_sinks[key], frozen_memo) != patched.structure(patched_sinks[key], patched_memo)]
    for key in restructured:
        if not equal_by_sat(frozen, frozen_sinks[key], patched, patched_sinks[key]):
            changed.add(key)
    changed = sorted(changed)
    lines.append("sinks that differ in simulation: %d" % simulated)
    lines.append("sinks whose cones differ in structure and simulate alike: %d, set apart by SAT: %d"
                 % (len(restructured), len(changed) - simulated))

    # The patched cones are copied only as far as they differ: a net whose function some gate of
    # the frozen netlist already computes, and whose gate is still in the layout by its name, is
    # taken from there. Repair after placement can change what a named gate computes (an
    # inverter that a rebuffer takes into its tree turns its output net around), so the net is
    # taken only where the routed netlist computes the same function on it. Otherwise a net of
    # the routed netlist with that function is taken, or the patched gate is copied.
    layout_instances = set()
    if arguments.layout_def:
        in_components = False
        for line in open(arguments.layout_def):
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.startswith("    - "):
                layout_instances.add(line.split()[1].replace("\\", ""))
    frozen_outputs = {bit: bit for bit, driver in frozen.driver.items() if driver[0] in frozen.gates
                      and driver[0] in layout_instances}
    frozen_values = frozen.simulate(frozen_outputs)
    by_signature = {}
    for bit in frozen_outputs:
        by_signature.setdefault(frozen_values[bit].tobytes(), []).append(bit)

    routed = Design(Netlist(arguments.layout_netlist), library) if arguments.layout_def else None

    def routed_output(instance, pin, index):
        cell, pins = routed.netlist.instances.get(instance, (None, {}))
        bits = pins.get(pin, [])
        if cell is None or pin not in library.get(cell, {}).get("outputs", {}) or index >= len(bits):
            return None
        return bits[index]

    def routed_same(patched_bit, routed_bit):
        if routed_bit is None or routed_bit not in routed.driver:
            return False
        if not np.array_equal(routed.simulate({routed_bit: routed_bit})[routed_bit],
                              patched.simulate({patched_bit: patched_bit})[patched_bit]):
            return False
        return equal_by_sat(routed, routed_bit, patched, patched_bit)

    routed_index = {}

    def routed_match(patched_bit):
        """Driver and pin of a net of the routed netlist that computes a patched bit, or None."""
        if not routed_index:
            driven = {bit: bit for bit, driver in routed.driver.items()
                      if driver[0] in routed.gates and driver[0] in layout_instances}
            values = routed.simulate(driven)
            for bit in driven:
                routed_index.setdefault(values[bit].tobytes(), []).append(bit)
        signature = patched.simulate({patched_bit: patched_bit})[patched_bit].tobytes()
        for bit in routed_index.get(signature, [])[:16]:
            if equal_by_sat(routed, bit, patched, patched_bit):
                return routed.driver[bit][:2]
        return None

    checked = set()
    refused = {}

    def layout_match(bit):
        signature = patched.simulate({bit: bit})[bit].tobytes()
        for frozen_bit in by_signature.get(signature, [])[:8]:
            if not equal_by_sat(frozen, frozen_bit, patched, bit):
                continue
            gate, pin, index = frozen.driver[frozen_bit]
            net = routed_output(gate, pin, index)
            checked.add((gate, pin))
            if routed_same(bit, net):
                return gate, pin
            refused.setdefault(bit, []).append((gate, pin, net))
        if bit in refused:
            return routed_match(bit)
        return None

    gates = set()
    sources = {}
    reused = {}
    stack = [patched_sinks[key] for key in changed]
    sink_bits = set(stack)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        name = patched.source_name(bit)
        if name is not None:
            sources[bit] = name
            continue
        driver = patched.driver[bit]
        if driver[0] == "alias":
            stack.append(driver[1])
            continue
        if bit not in sink_bits:
            match = layout_match(bit)
            if match is not None:
                reused[bit] = match
                continue
        gate = driver[0]
        gates.add(gate)
        cell, pins = patched.gates[gate]
        for pin in library[cell]["inputs"]:
            stack.extend(pins.get(pin, []))

    # Register, macro and block outputs and ports keep their names, so the cone's sources are
    # found in the routed netlist by name and checked there too.
    failures = []
    if routed is not None:
        by_key = {}
        for name in routed.netlist.instances:
            by_key.setdefault(register_key(name), []).append(name)
        for bit, name in sorted(sources.items()):
            if name.startswith("port:"):
                if name[5:] not in routed.netlist.inputs:
                    failures.append("input port %s is not in the routed netlist" % name[5:])
                continue
            if not name.startswith("pin:"):
                continue
            instance, pin, index = name[4:].rsplit("/", 2)
            found = [other for other in ([instance] if instance in routed.netlist.instances else by_key.get(instance, []))
                     if other in routed.boundary and pin in library.get(routed.boundary[other][0], {}).get("outputs", {})]
            if len(found) != 1:
                failures.append("source %s: %d instances of that name with an output %s in the routed netlist"
                                % (name, len(found), pin))
                continue
            checked.add((found[0], pin))
            net = routed_output(found[0], pin, int(index))
            if net is not None and not routed_same(bit, net):
                failures.append("source %s: net %s computes another function in the routed netlist" % (name, net))

    # new net for every bit that a new gate drives
    new_net = {}
    for gate in sorted(gates):
        cell, pins = patched.gates[gate]
        for pin in library[cell]["outputs"]:
            for bit in pins.get(pin, []):
                new_net[bit] = "%sn%d" % (arguments.prefix, len(new_net))

    def net_reference(bit):
        """What a layout edit connects to: a new net, or a source found by name in the layout."""
        while bit not in new_net and patched.driver.get(bit, ("",))[0] == "alias":
            bit = patched.driver[bit][1]
        if bit in new_net:
            return ["net", new_net[bit]]
        if bit in reused:
            gate, pin = reused[bit]
            return ["pin", gate, pin]
        name = sources.get(bit) or patched.source_name(bit)
        if name.startswith("1'b"):
            return ["tie", name[-1]]
        if name.startswith("port:"):
            return ["port", name[5:]]
        if name.startswith("pin:"):
            instance, pin, _ = name[4:].rsplit("/", 2)
            return ["pin", instance, pin]
        raise ValueError("source %s of the cone is undriven" % name)

    edits = []
    for index, gate in enumerate(sorted(gates)):
        cell, pins = patched.gates[gate]
        connections = []
        for pin in library[cell]["inputs"] + list(library[cell]["outputs"]):
            for bit in pins.get(pin, []):
                connections.append([pin] + net_reference(bit))
        edits.append(["cell", "%sg%d" % (arguments.prefix, index), cell, gate, connections])
    for key in changed:
        if key.startswith("port:"):
            raise ValueError("output port %s changes; the cone step does not drive ports" % key)
        instance, pin, _ = key.rsplit("/", 2)
        edits.append(["sink", instance, pin] + net_reference(patched_sinks[key]))

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(x) for x in item) + "}"
        return tcl_quote(item)

    if not failures:
        with open(arguments.edits, "w") as output:
            output.write("# generated by flow/eco_cones.py from %s\n" % arguments.patched)
            output.write("set eco_edits {\n")
            for edit in edits:
                output.write("    %s\n" % tcl(edit))
            output.write("}\n")

    lines.append("sinks compared: %d, patterns: %d" % (len(patched_sinks), WORDS * 64))
    lines.append("changed sinks: %d" % len(changed))
    for key in changed:
        lines.append("  changed %s" % key)
    lines.append("new cells: %d" % len(gates))
    cells = {}
    for gate in gates:
        cells[patched.gates[gate][0]] = cells.get(patched.gates[gate][0], 0) + 1
    for cell in sorted(cells):
        lines.append("  %s %d" % (cell, cells[cell]))
    lines.append("nets taken from gates of the layout: %d" % len(reused))
    for bit in sorted(reused):
        lines.append("  reused %s/%s" % reused[bit])
    lines.append("cone sources: %d" % len(set(sources.values())))
    for name in sorted(set(sources.values())):
        lines.append("  source %s" % name)
    if routed is not None:
        lines.append("routed netlist: %s" % arguments.layout_netlist)
        lines.append("layout pins checked on it: %d, gate outputs refused: %d"
                     % (len(checked), sum(len(items) for items in refused.values())))
        for bit in sorted(refused):
            if bit in reused:
                outcome = "taken from %s/%s" % reused[bit]
            else:
                outcome = "gate %s copied" % patched.driver[bit][0]
            for gate, pin, net in refused[bit]:
                reason = "its net %s computes another function" % net if net else "no such output in the routed netlist"
                lines.append("  refused %s/%s for %s: %s, %s" % (gate, pin, bit, reason, outcome))
    for failure in failures:
        lines.append("eco cones: FAIL, %s" % failure)
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
