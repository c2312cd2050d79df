"""Carries the changed logic of a metal-only ECO onto unused spare cells of a routed layout.

The changed cones come from flow/eco_cones.py. Every new cell of a cone is taken by an unused
spare (an instance named spare_*, output unconnected) of the same Liberty function up to input
order and of any drive strength. The cells are served from the changed register down, each by
the spare nearest to what it connects to. The edits only disconnect and connect pins and create
nets, so no cell is added, removed, moved or resized.
"""

import argparse
import itertools
import os
import re
import sys

from pysat.solvers import Solver

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Design, Netlist, compile_function, read_liberty, register_key  # noqa: E402

# The flow marks spares and tie nets do-not-touch, and the database refuses to move a pin of
# such a cell or on such a net, so both marks are lifted for the one connection and put back.
# A spare that is taken into use keeps its mark, so that no later repair resizes it.
EDIT_PROCS = """proc eco_iterm {instance pin} {
  set inst [$::eco_block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  return $iterm
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the layout"
  }
  return $net
}

proc eco_new_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create $::eco_block $name
}

proc eco_disconnect {instance pin} {
  set iterm [eco_iterm $instance $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set keep_inst [$inst isDoNotTouch]
  set keep_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $keep_net
  $inst setDoNotTouch $keep_inst
}

proc eco_connect {instance pin name} {
  set iterm [eco_iterm $instance $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $instance/$pin is connected"
  }
  set inst [$iterm getInst]
  set net [eco_net $name]
  set keep_inst [$inst isDoNotTouch]
  set keep_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $keep_net
  $inst setDoNotTouch $keep_inst
}

"""

TIE_OUTPUTS = {"sg13g2_tiehi": ("L_HI", "1"), "sg13g2_tielo": ("L_LO", "0")}


# cell functions up to input order

def truth_table(function, inputs):
    code = compile_function(function)
    table = 0
    for row in range(1 << len(inputs)):
        env = {pin: -1 if row >> i & 1 else 0 for i, pin in enumerate(inputs)}
        env["zero"] = 0
        env["one"] = -1
        if eval(code, {}, env) & 1:
            table |= 1 << row
    return table


def logic_function(view):
    """Output pin and function of a single-output logic cell, or None for any other cell."""
    if view["sequential"] or not view["inputs"] or len(view["outputs"]) != 1:
        return None
    (output, function), = view["outputs"].items()
    if not function:
        return None
    return output, function


def function_key(view):
    """The same for every cell whose function is equal up to input order."""
    output, function = logic_function(view)
    inputs = view["inputs"]
    return len(inputs), min(truth_table(function, list(order)) for order in itertools.permutations(inputs))


def pin_order(gate_view, spare_view):
    """Spare input pin for every gate input pin, so that the spare computes the gate's function."""
    gate_output, gate_function = logic_function(gate_view)
    spare_output, spare_function = logic_function(spare_view)
    target = truth_table(gate_function, gate_view["inputs"])
    for order in itertools.permutations(spare_view["inputs"]):
        if truth_table(spare_function, list(order)) == target:
            return dict(zip(gate_view["inputs"], order)), spare_output
    raise ValueError("no input order of %s computes %s" % (spare_view, gate_view))


# cone edits written by flow/eco_cones.py, a Tcl list of braced words

def tcl_words(text):
    words = []
    i = 0
    while i < len(text):
        c = text[i]
        if c.isspace():
            i += 1
        elif c == "{":
            depth = 1
            j = i + 1
            while depth:
                if text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(text[i:j])
            i = j
    return words


def tcl_tree(text, depth):
    if depth == 0:
        return text
    return [tcl_tree(word, depth - 1) for word in tcl_words(text)]


def read_cone_edits(path):
    text = open(path).read()
    match = re.search(r"^set eco_edits \{(.*)^\}", text, re.S | re.M)
    if not match:
        raise ValueError("%s holds no eco_edits list" % path)
    cells = []
    sinks = []
    for edit in tcl_words(match.group(1)):
        words = tcl_words(edit)
        if words[0] == "cell":
            name, master, origin = words[1:4]
            connections = [tcl_words(connection) for connection in tcl_words(words[4])]
            cells.append({"name": name, "master": master, "origin": origin,
                          "pins": {connection[0]: connection[1:] for connection in connections}})
        elif words[0] == "sink":
            sinks.append({"instance": words[1], "pin": words[2], "source": words[3:]})
        else:
            raise ValueError("unknown cone edit %s" % words[0])
    return cells, sinks


# routed layout: placement and connectivity from the DEF

class Layout:
    def __init__(self, path, sizes):
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.port_net = {}
        self.dbu = None
        section = None
        statement = ""
        for line in open(path):
            text = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    self.dbu = int(match.group(1))
                match = re.match(r"(COMPONENTS|NETS) \d+ ;", text)
                if match:
                    section = match.group(1)
                continue
            if text.startswith("END %s" % section):
                section = None
                continue
            if text.startswith("- "):
                statement = text
            elif text.startswith("+") and section == "NETS":
                if statement:
                    self.add_net(statement)
                statement = ""
                continue
            elif statement:
                statement += " " + text
            if statement.endswith(";"):
                if section == "COMPONENTS":
                    self.add_component(statement, sizes)
                else:
                    self.add_net(statement)
                statement = ""
        if self.dbu is None or not self.components or not self.nets:
            raise ValueError("%s: no units, components or nets read" % path)
        self.by_key = {}
        for name in self.components:
            key = register_key(name.replace("\\", ""))
            self.by_key.setdefault(key, []).append(name)

    def add_component(self, statement, sizes):
        match = re.match(r"- (\S+) (\S+)(.*);$", statement)
        if not match:
            raise ValueError("unparsed component: %s" % statement[:120])
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            raise ValueError("component %s is not placed" % name)
        width, height = sizes.get(master, (0.0, 0.0))
        x = int(place.group(1)) / self.dbu
        y = int(place.group(2)) / self.dbu
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.components[name] = {"master": master, "x": x + width / 2, "y": y + height / 2}

    def add_net(self, statement):
        statement = statement.rstrip(";").strip()
        match = re.match(r"- (\S+)(.*)$", statement)
        if not match:
            raise ValueError("unparsed net: %s" % statement[:120])
        name = match.group(1)
        pins = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if instance == "PIN":
                self.port_net[pin] = name
            else:
                pins.append((instance, pin))
                self.pin_net[(instance, pin)] = name
        self.nets[name] = pins

    def instance(self, name, pin, library):
        """Layout name of an instance named as in synthesis, registers without their suffix.
        Ties that the flow names after a register are told apart by the pin."""
        if name in self.components:
            return name
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        if escaped in self.components:
            return escaped
        found = [instance for instance in self.by_key.get(name, [])
                 if pin in library.get(self.components[instance]["master"], {}).get("inputs", [])
                 or pin in library.get(self.components[instance]["master"], {}).get("outputs", {})]
        if len(found) == 1:
            return found[0]
        raise ValueError("no single instance %s with pin %s in the layout (%d found)" % (name, pin, len(found)))

    def distance(self, first, second):
        a = self.components[first]
        b = self.components[second]
        return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def tcl_word(text):
    return "{" + text + "}"


# restricted synthesis: every logic cell that no spare kind can stand in for

def dont_use(arguments):
    library = read_liberty(arguments.liberty)
    kinds = set()
    for kind in arguments.kinds:
        if kind not in library:
            sys.exit("eco spares: FAIL, spare kind %s is not in the Liberty" % kind)
        if logic_function(library[kind]):
            kinds.add(function_key(library[kind]))
    for cell in sorted(library):
        view = library[cell]
        if view["sequential"] or not view["inputs"] or not view["outputs"]:
            continue
        if logic_function(view) is None or function_key(view) not in kinds:
            print(cell)


def map_spares(arguments):
    library = read_liberty(arguments.liberty)
    layout = Layout(arguments.layout_def, read_sizes(arguments.lef))
    cells, sinks = read_cone_edits(arguments.cones)
    lines = [line.rstrip("\n") for line in open(arguments.cones_report)]
    failures = []

    # spares by function; a spare whose output already drives a net is taken
    spares = {}
    unused = {}
    used = 0
    for name, component in layout.components.items():
        if not name.replace("\\", "").startswith("spare_") or component["master"] in TIE_OUTPUTS:
            continue
        view = library.get(component["master"])
        if view is None:
            raise ValueError("no Liberty view of spare %s (%s)" % (name, component["master"]))
        if any((name, pin) in layout.pin_net for pin in view["outputs"]):
            used += 1
            continue
        unused.setdefault(component["master"], 0)
        unused[component["master"]] += 1
        if logic_function(view):
            spares.setdefault(function_key(view), []).append(name)
    ties = {value: [] for value in ("0", "1")}
    for name, component in layout.components.items():
        if component["master"] in TIE_OUTPUTS:
            pin, value = TIE_OUTPUTS[component["master"]]
            ties[value].append((name, pin))
    lines.append("layout: %s" % arguments.layout_def)
    lines.append("unused spares: %d, spares already in use: %d" % (sum(unused.values()), used))
    for master in sorted(unused):
        lines.append("  %s %d" % (master, unused[master]))
    lines.append("reach from the centre of a cell's connections: %g um" % arguments.reach_um)
    if not unused and not used:
        failures.append("the layout holds no spare cell (spare_*)")

    # cells of each changed sink's cone, from the sink down
    by_net = {}
    for cell in cells:
        if logic_function(library[cell["master"]]) is None:
            raise ValueError("cone cell %s (%s) is not a single-output logic cell" % (cell["name"], cell["master"]))
        output, _ = logic_function(library[cell["master"]])
        reference = cell["pins"][output]
        if reference[0] != "net":
            raise ValueError("cone cell %s drives no new net" % cell["name"])
        by_net[reference[1]] = cell
    order = []
    register = {}
    for sink in sinks:
        instance = layout.instance(sink["instance"], sink["pin"], library)
        stack = [sink["source"]]
        while stack:
            reference = stack.pop(0)
            if reference[0] != "net":
                continue
            cell = by_net[reference[1]]
            if cell["name"] in register:
                continue
            register[cell["name"]] = instance
            order.append(cell)
            view = library[cell["master"]]
            stack.extend(cell["pins"][pin] for pin in view["inputs"] if pin in cell["pins"])
    if len(order) != len(cells):
        raise ValueError("%d cone cells feed no changed sink" % (len(cells) - len(order)))

    # The cone's inputs are nets of the layout's synthesis, found in the layout by the name of
    # their driver. Timing repair can change what a named gate computes (an inverter put in as a
    # rebuffer turns its output around), so each input is checked on the layout's own netlist
    # against the patched synthesis, and one that differs is taken from a layout net of its
    # function instead.
    routed = Design(Netlist(arguments.layout_netlist), library)
    patched = Design(Netlist(arguments.patched), library)
    def_names = {name.replace("\\", ""): name for name in layout.nets}
    index = None
    moved = []
    for cell in order:
        gate_pins = patched.gates[cell["origin"]][1]
        for pin in library[cell["master"]]["inputs"]:
            reference = cell["pins"].get(pin)
            if reference is None or reference[0] != "pin":
                continue
            instance = layout.instance(reference[1], reference[2], library)
            net = layout.pin_net.get((instance, reference[2]))
            wanted = gate_pins[pin][0]
            bit = net.replace("\\", "") if net else None
            if bit in routed.driver and (routed.simulate({bit: bit})[bit] == patched.simulate({wanted: wanted})[wanted]).all() \
                    and equal_by_sat(routed, bit, patched, wanted):
                continue
            if index is None:
                driven = {name: name for name in routed.driver}
                values = routed.simulate(driven)
                index = {}
                for name in driven:
                    index.setdefault(values[name].tobytes(), []).append(name)
            signature = patched.simulate({wanted: wanted})[wanted].tobytes()
            found = [name for name in index.get(signature, [])[:16] if name in def_names
                     and equal_by_sat(routed, name, patched, wanted)]
            if not found:
                failures.append("input %s of %s (%s/%s in the layout's synthesis) has no net of its function in the layout"
                                % (pin, cell["origin"], reference[1], reference[2]))
                continue
            drivers = {}
            for name in found:
                for other, other_pin in layout.nets[def_names[name]]:
                    view = library.get(layout.components.get(other, {}).get("master"))
                    if view and other_pin in view["outputs"]:
                        drivers[name] = other
            found = [name for name in found if name in drivers]
            if not found:
                failures.append("input %s of %s has nets of its function in the layout, none with a driver" % (pin, cell["origin"]))
                continue
            best = min(found, key=lambda name: (layout.distance(drivers[name], instance), name))
            cell["pins"][pin] = ["layout", def_names[best], drivers[best]]
            moved.append("  %s/%s: %s/%s computes another function in the layout, taken from net %s of %s" % (
                cell["origin"], pin, reference[1], reference[2], best, drivers[best].replace("\\", "")))
    lines.append("cone inputs that the layout's repair changed: %d" % len(moved))
    lines += moved

    # The cells are served from the changed register down, each by the unused spare of its
    # function nearest to the centre of what it connects to: layout pins, the changed register
    # and the spares already taken by its neighbours in the cone. The sources of a cone can lie
    # far from its register, so the register alone would be a poor anchor for the cells that
    # they feed.
    sink_nets = {sink["source"][1]: layout.instance(sink["instance"], sink["pin"], library)
                 for sink in sinks if sink["source"][0] == "net"}

    def anchor_of(cell):
        points = []
        for reference in cell["pins"].values():
            if reference[0] == "pin":
                points.append(layout.instance(reference[1], reference[2], library))
            elif reference[0] == "layout":
                points.append(reference[2])
            elif reference[0] == "net":
                if reference[1] in sink_nets:
                    points.append(sink_nets[reference[1]])
                points += [taken[other["name"]] for other in order
                           if other is not cell and other["name"] in taken and reference in other["pins"].values()]
        if not points:
            points = [register[cell["name"]]]
        x = sum(layout.components[name]["x"] for name in points) / len(points)
        y = sum(layout.components[name]["y"] for name in points) / len(points)
        return x, y

    def distance(name, point):
        return abs(layout.components[name]["x"] - point[0]) + abs(layout.components[name]["y"] - point[1])

    taken = {}
    distances = []
    lines.append("cone cells on spares, from the changed register down:")
    for cell in order:
        view = library[cell["master"]]
        anchor = anchor_of(cell)
        place = "(%.1f, %.1f) um in the cone of %s" % (anchor[0], anchor[1], register[cell["name"]].replace("\\", ""))
        candidates = [name for name in spares.get(function_key(view), []) if name not in taken.values()]
        if not candidates:
            failures.append("no unused spare of the function of %s for %s near %s" % (cell["master"], cell["origin"], place))
            continue
        nearest = min(candidates, key=lambda name: (distance(name, anchor), name))
        if distance(nearest, anchor) > arguments.reach_um:
            failures.append("nearest unused spare of the function of %s for %s near %s is %s, %.1f um away, "
                            "beyond the reach of %g um" % (cell["master"], cell["origin"], place,
                                                           nearest.replace("\\", ""), distance(nearest, anchor),
                                                           arguments.reach_um))
            continue
        taken[cell["name"]] = nearest
        distances.append(distance(nearest, anchor))
        spare = layout.components[nearest]
        lines.append("  %s %s -> %s %s at (%.1f, %.1f) um, %.1f um from the centre of its connections (%.1f, %.1f) um" % (
            cell["origin"], cell["master"], nearest.replace("\\", ""), spare["master"], spare["x"], spare["y"],
            distance(nearest, anchor), anchor[0], anchor[1]))

    if failures:
        for failure in failures:
            lines.append("eco spares: FAIL, %s" % failure)
        missing = sorted(set(re.match(r"no unused spare of the function of (\S+)", f).group(1)
                             for f in failures if f.startswith("no unused spare")))
        if missing:
            lines.append("eco spares: FAIL, kinds without an unused spare: %s" % ", ".join(missing))
        lines.append("eco spares: FAIL, cone cells without an unused spare within the reach: %d of %d" % (len(order) - len(taken), len(order)))
        write_report(arguments.report, lines)
        sys.exit(1)

    # nets the edits connect to: new nets, nets of the layout found by pin, port or tie
    new_nets = []
    touched = set()
    commands = []

    def layout_net(reference, near):
        kind = reference[0]
        if kind == "net":
            name = reference[1]
            if name not in new_nets:
                new_nets.append(name)
            return name
        if kind == "pin":
            instance = layout.instance(reference[1], reference[2], library)
            pin = reference[2]
            name = layout.pin_net.get((instance, pin))
            if name is None:
                name = "%s%s_%s" % (arguments.prefix, instance.replace("\\", "").replace("$", "_"), pin)
                name = re.sub(r"[\[\].]", "_", name)
                if name not in new_nets:
                    new_nets.append(name)
                    commands.append("eco_connect %s %s %s" % (tcl_word(instance), pin, tcl_word(name)))
                    layout.pin_net[(instance, pin)] = name
            return name
        if kind == "layout":
            return reference[1]
        if kind == "port":
            name = layout.port_net.get(reference[1])
            if name is None:
                raise ValueError("port %s has no net in the layout" % reference[1])
            return name
        if kind == "tie":
            tie, pin = min(ties[reference[1]], key=lambda item: (layout.distance(item[0], near), item[0]))
            name = layout.pin_net.get((tie, pin))
            if name is None:
                raise ValueError("tie %s has no net in the layout" % tie)
            return name
        raise ValueError("source %s of the cone not understood" % reference)

    # new connections, driver to load, for the length that the edits add
    links = []

    def driver_of(reference):
        if reference[0] == "pin":
            return layout.instance(reference[1], reference[2], library)
        if reference[0] == "layout":
            return reference[2]
        if reference[0] == "net" and reference[1] in by_net:
            return taken[by_net[reference[1]]["name"]]
        return None

    reconnected = 0
    for cell in order:
        spare = taken[cell["name"]]
        gate_view = library[cell["master"]]
        spare_view = library[layout.components[spare]["master"]]
        pins, spare_output = pin_order(gate_view, spare_view)
        commands.append("# %s %s for %s" % (spare.replace("\\", ""), layout.components[spare]["master"], cell["origin"]))
        for gate_pin in gate_view["inputs"]:
            spare_pin = pins[gate_pin]
            net = layout_net(cell["pins"][gate_pin], spare)
            old = layout.pin_net.get((spare, spare_pin))
            if old == net:
                continue
            if old is not None:
                commands.append("eco_disconnect %s %s" % (tcl_word(spare), spare_pin))
                touched.add(old)
            commands.append("eco_connect %s %s %s" % (tcl_word(spare), spare_pin, tcl_word(net)))
            touched.add(net)
            reconnected += 1
            if driver_of(cell["pins"][gate_pin]):
                links.append((driver_of(cell["pins"][gate_pin]), spare))
        gate_output, _ = logic_function(gate_view)
        net = layout_net(cell["pins"][gate_output], spare)
        commands.append("eco_connect %s %s %s" % (tcl_word(spare), spare_output, tcl_word(net)))
        touched.add(net)
        reconnected += 1

    # Each changed sink takes the new net in place of its old one. A buffer chain that only
    # feeds the sink (a hold buffer before a register's D) keeps its place, and the new net
    # enters at its input, so that the hold repair stays.
    lines.append("changed sinks reconnected:")
    port_nets = set(layout.port_net.values())
    for sink in sinks:
        instance = layout.instance(sink["instance"], sink["pin"], library)
        pin = sink["pin"]
        entry = (instance, pin)
        while True:
            net = layout.pin_net.get(entry)
            drivers = [(name, driver_pin) for name, driver_pin in layout.nets.get(net, [])
                       if driver_pin in library.get(layout.components.get(name, {}).get("master"), {"outputs": {}})["outputs"]]
            if len(layout.nets.get(net, [])) != 2 or len(drivers) != 1 or net in port_nets:
                break
            driver, driver_pin = drivers[0]
            view = library[layout.components[driver]["master"]]
            function = logic_function(view)
            if function is None or len(view["inputs"]) != 1 or truth_table(function[1], view["inputs"]) != 0b10 \
                    or driver.replace("\\", "").startswith("spare_"):
                break
            entry = (driver, view["inputs"][0])
        net = layout_net(sink["source"], instance)
        old = layout.pin_net.get(entry)
        commands.append("# changed sink %s/%s" % (sink["instance"], pin))
        if old is not None:
            commands.append("eco_disconnect %s %s" % (tcl_word(entry[0]), entry[1]))
            touched.add(old)
        commands.append("eco_connect %s %s %s" % (tcl_word(entry[0]), entry[1], tcl_word(net)))
        touched.add(net)
        reconnected += 1
        if driver_of(sink["source"]):
            links.append((driver_of(sink["source"]), entry[0]))
        via = "" if entry[0] == instance else ", through %s %s" % (
            entry[0].replace("\\", ""), layout.components[entry[0]]["master"])
        lines.append("  %s/%s: %s replaced by %s at %s/%s%s" % (
            instance.replace("\\", ""), pin, old, net, entry[0].replace("\\", ""), entry[1], via))

    with open(arguments.edits, "w") as output:
        output.write("# generated by flow/eco_spares.py from %s and %s\n" % (arguments.cones, arguments.layout_def))
        output.write("set eco_block [ord::get_db_block]\n")
        output.write("set eco_instances [llength [$eco_block getInsts]]\n\n")
        output.write(EDIT_PROCS)
        output.write("# new nets\n")
        for name in new_nets:
            output.write("eco_new_net %s\n" % tcl_word(name))
        output.write("\n# spares and sinks\n")
        for command in commands:
            output.write(command + "\n")
        output.write("\nif {[llength [$eco_block getInsts]] != $eco_instances} {\n")
        output.write("  error \"eco: the edits changed the number of instances\"\n}\n")
        output.write("set eco_touched_nets {\n")
        for name in sorted(touched):
            output.write("    %s\n" % tcl_word(name))
        output.write("}\n")

    lines.append("new nets: %d, pins connected: %d, nets touched: %d" % (len(new_nets), reconnected, len(touched)))
    if links:
        longest = max(links, key=lambda link: layout.distance(*link))
        lines.append("new connections, driver to load: %d, %.0f um in all, longest %.0f um (%s to %s)" % (
            len(links), sum(layout.distance(*link) for link in links), layout.distance(*longest),
            longest[0].replace("\\", ""), longest[1].replace("\\", "")))
    lines.append("eco spares: PASS, %d cone cells on spares, largest distance from a cell's connections %.1f um"
                 % (len(order), max(distances, default=0.0)))
    write_report(arguments.report, lines)


# edited layout against the layout before and against the patched synthesis

def equal_by_sat(first, first_bit, second, second_bit):
    with Solver(name="g4") as solver:
        sources = {}
        encoded = []
        first_variables = {}
        second_variables = {}
        for clause in first.clauses(first_bit, first_variables, sources, encoded):
            solver.add_clause(clause)
        for clause in second.clauses(second_bit, second_variables, sources, encoded):
            solver.add_clause(clause)
        x = first_variables[first_bit]
        y = second_variables[second_bit]
        solver.add_clause([x, y])
        solver.add_clause([-x, -y])
        return not solver.solve()


def verify(arguments):
    library = read_liberty(arguments.liberty)
    before = Design(Netlist(arguments.before), library)
    after = Design(Netlist(arguments.after), library)
    frozen = Design(Netlist(arguments.frozen), library)
    patched = Design(Netlist(arguments.patched), library)
    expected = sorted(line.split()[1] for line in open(arguments.cones_report) if line.startswith("  changed "))
    lines = ["changed sinks expected from the cones: %d" % len(expected)]
    failed = False

    # every sink of the layout keeps its cone but the changed ones
    before_sinks = before.sinks()
    after_sinks = after.sinks()
    if set(before_sinks) != set(after_sinks):
        lines.append("eco verify: FAIL, the edits change the set of register, macro and port inputs")
        write_report(arguments.report, lines)
        sys.exit(1)
    before_values = before.simulate(before_sinks)
    after_values = after.simulate(after_sinks)
    before_memo = {}
    after_memo = {}
    changed = []
    proved = 0
    for key in sorted(after_sinks):
        if before.structure(before_sinks[key], before_memo) == after.structure(after_sinks[key], after_memo):
            continue
        if (before_values[key] != after_values[key]).any() or not equal_by_sat(
                before, before_sinks[key], after, after_sinks[key]):
            changed.append(key)
        else:
            proved += 1
    lines.append("layout sinks compared: %d, other structure but proved equal: %d, changed: %d"
                 % (len(after_sinks), proved, len(changed)))
    for key in changed:
        lines.append("  changed %s" % key)
    if changed != expected:
        lines.append("eco verify: FAIL, the layout's changed sinks are not those of the cones")
        failed = True

    # Each changed sink of the edited layout computes what the patched synthesis does, and
    # before the edits computed what the layout's own synthesis does.
    frozen_sinks = frozen.sinks()
    patched_sinks = patched.sinks()
    for key in expected:
        if key not in patched_sinks or key not in after_sinks:
            lines.append("eco verify: FAIL, sink %s is missing from a netlist" % key)
            failed = True
            continue
        new = equal_by_sat(after, after_sinks[key], patched, patched_sinks[key])
        old = equal_by_sat(before, before_sinks[key], frozen, frozen_sinks[key])
        lines.append("  %s: edited layout %s the patched synthesis, layout before %s its synthesis"
                     % (key, "equals" if new else "DIFFERS FROM", "equals" if old else "DIFFERS FROM"))
        failed = failed or not new or not old
    if failed:
        lines.append("eco verify: FAIL")
        write_report(arguments.report, lines)
        sys.exit(1)
    lines.append("eco verify: PASS, %d changed sinks, each equal to the patched synthesis" % len(expected))
    write_report(arguments.report, lines)


def write_report(path, lines):
    open(path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    restricted = commands.add_parser("dont-use", help="logic cells that no spare kind can stand in for")
    restricted.add_argument("--liberty", nargs="+", required=True)
    restricted.add_argument("--kinds", nargs="+", required=True)
    mapping = commands.add_parser("map", help="cone cells onto spares, as edits of the routed database")
    mapping.add_argument("--cones", required=True, help="edits written by flow/eco_cones.py")
    mapping.add_argument("--cones-report", required=True, help="its report, which names the changed sinks")
    mapping.add_argument("--liberty", nargs="+", required=True)
    mapping.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the cell centres")
    mapping.add_argument("--layout-def", required=True)
    mapping.add_argument("--layout-netlist", required=True, help="routed netlist of the layout")
    mapping.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    mapping.add_argument("--reach-um", type=float, required=True)
    mapping.add_argument("--prefix", default="eco2_")
    mapping.add_argument("--edits", required=True)
    mapping.add_argument("--report", required=True)
    check = commands.add_parser("verify", help="edited layout netlist against the layout and the patched synthesis")
    check.add_argument("--before", required=True, help="netlist of the layout before the edits")
    check.add_argument("--after", required=True, help="netlist of the layout after the edits")
    check.add_argument("--frozen", required=True, help="synthesized netlist that the layout was built from")
    check.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    check.add_argument("--cones-report", required=True)
    check.add_argument("--liberty", nargs="+", required=True)
    check.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "dont-use":
        dont_use(arguments)
    elif arguments.command == "map":
        map_spares(arguments)
    else:
        verify(arguments)


if __name__ == "__main__":
    main()
