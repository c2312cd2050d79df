# Run as: PROOF_DIR=DIR PROOF_TOP=MODULE yosys -y tools/unit_miter.py, with PDK_ROOT set
# Reads DIR/golden_words.v, and DIR/mutant_words.v for a miter, and writes DIR/miter.aig with
# the property as output 0 and a lemma, if any, as output 1. Every register starts at zero.
#
# PROOF_CLOCK       the clock port (core_clk by default), axi_clk becomes an enable if present
# PROOF_PROPERTIES  ROLE=FILE words, each file a property module whose output 'violated' or
#                   'allowed' is checked (check), assumed of the inputs (assume), or proved first
#                   and then substituted (lemma) or assumed (invariant). A module of role free
#                   drives its substituted nets from ports named free_*, which become inputs
# PROOF_CONNECT     PORT=NET words that tie property ports to nets of the design
# PROOF_RAM_MODEL   RAM instances replaced by a one-word model instead of a shared box
# PROOF_HOLD        input ports held at 0 (test_mode scan_en by default)
# PROOF_APART       with a mutant, every register is also checked equal in both copies, except
#                   those whose names match one of these patterns
import fnmatch
import os
import re
from pyosys import libyosys as ys

work = os.environ["PROOF_DIR"]
top = os.environ["PROOF_TOP"]
clock_port = os.environ.get("PROOF_CLOCK", "core_clk")
property_files = os.environ.get("PROOF_PROPERTIES", "").split()
design_connects = dict(word.split("=", 1) for word in os.environ.get("PROOF_CONNECT", "").split())
modeled_rams = os.environ.get("PROOF_RAM_MODEL", "").split()
held_ports = os.environ.get("PROOF_HOLD", "test_mode scan_en").split()
apart = os.environ.get("PROOF_APART")
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
with_mutant = os.path.exists(f"{work}/mutant_words.v")

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString(text)


def const(value, width):
    return ys.SigSpec(ys.Const(value, width))


def ones(width):
    return ys.SigSpec(ys.Const(ys.State.S1, width))


serial = [0]


def fresh():
    serial[0] += 1
    return name(f"$proof${serial[0]}")


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit))
    return (bit.wire.name.str(), bit.offset)


def alias_map(module):
    parent = {}

    def find(key):
        while parent.get(key, key) != key:
            key = parent[key]
        return key

    for left, right in module.connections():
        for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
            ka, kb = find(bit_key(a)), find(bit_key(b))
            if ka != kb:
                parent[ka] = kb
    return lambda signal: find(bit_key(signal.to_sigbit_vector()[0]))


def register(module, data, label=None):
    """A register on the proof clock, starting at zero, returned as its output."""
    wire = module.addWire(name(label) if label else fresh(), data.size())
    module.addDff(fresh(), ys.SigSpec(module.wire(name("\\" + clock_port))), data, ys.SigSpec(wire))
    return ys.SigSpec(wire)


def one_clock(module):
    """Moves every register and RAM onto the proof clock with an enable.

    A flip-flop behind a latch clock gate takes the gate's enable, as it was
    before the rising edge. axi_clk rises with every second core_clk edge,
    so its registers take a toggling enable."""
    root = alias_map(module)
    clock = ys.SigSpec(module.wire(name("\\" + clock_port)))
    clock_key = root(clock)
    axi_wire = module.wire(name("\\axi_clk"))
    axi_key = root(ys.SigSpec(axi_wire)) if axi_wire is not None else None

    tick = None
    if axi_wire is not None:
        tick_wire = module.addWire(name("\\proof_axi_tick"), 1)
        tick = ys.SigSpec(tick_wire)
        module.addDff(fresh(), clock, module.Not(fresh(), tick), tick)

    gates = {}
    gate_cells = []
    for cell in list(module.cells_.values()):
        if cell.type.str() == "\\sg13g2_slgcp_1":
            enable = module.Or(fresh(), cell.getPort(name("\\GATE")), cell.getPort(name("\\SCE")))
            gates[root(cell.getPort(name("\\GCLK")))] = (cell.getPort(name("\\CLK")), enable)
            gate_cells.append(cell)

    def enable_of(signal):
        key = root(signal)
        if key == clock_key:
            return None
        if axi_key is not None and key == axi_key:
            return tick
        if key in gates:
            parent, enable = gates[key]
            outer = enable_of(parent)
            if outer is None:
                return enable
            return module.And(fresh(), enable, outer)
        raise RuntimeError(f"{module.name.str()}: a clock that is neither {clock_port}, axi_clk nor gated: {key}")

    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind in ("$dff", "$adff"):
            if cell.getParam(name("\\CLK_POLARITY")).as_int() != 1:
                raise RuntimeError("falling-edge register " + cell.name.str())
            enable = enable_of(cell.getPort(name("\\CLK")))
            cell.setPort(name("\\CLK"), clock)
            if enable is not None:
                cell.type = name(kind + "e")
                cell.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
                cell.setPort(name("\\EN"), enable)
        elif kind.startswith("$") and ("dff" in kind or "latch" in kind or "mem" in kind or "sr" in kind):
            raise RuntimeError(f"unexpected storage cell {kind} {cell.name.str()}")
        elif kind.startswith("\\RM_IHPSG13_"):
            for side in ("A", "B"):
                if cell.hasPort(name(f"\\{side}_CLK")):
                    enable = enable_of(cell.getPort(name(f"\\{side}_CLK")))
                    cell.setPort(name(f"\\{side}_CLK"), const(1, 1) if enable is None else enable)

    for cell in gate_cells:
        module.remove(cell)
    module.fixup_ports()


def cell_label(cell):
    return cell.name.str().lstrip("\\").replace(".", "_").replace("[", "_").replace("]", "_")


def add_port(module, label, signal=None, width=None, output=True):
    wire = module.addWire(name("\\" + label), signal.size() if signal is not None else width)
    if output:
        wire.port_output = True
        module.connect(ys.SigSpec(wire), signal)
    else:
        wire.port_input = True
    return ys.SigSpec(wire)


def model_ram(module, cell):
    """Replaces a one-port RAM by the kit model's behaviour at one address.

    The address is chosen freely in the first cycle and then held, and the
    word there starts free. A read of any other address returns a value
    that both designs share. Each content read shows its address, and at
    the tracked address its word, as outputs, so a miter sees every read
    that could return different data in the two designs."""
    label = cell_label(cell)
    pin = lambda pin_name: cell.getPort(name(f"\\A_{pin_name}"))
    width = pin("DIN").size()
    address_width = pin("ADDR").size()

    chosen_address = add_port(module, "proof_track_address", width=address_width, output=False)
    chosen_word = add_port(module, f"proof_{label}_start", width=width, output=False)
    other_word = add_port(module, f"proof_{label}_other", width=width, output=False)

    started = register(module, const(1, 1))
    address_held = module.addWire(fresh(), address_width)
    address = ys.SigSpec(module.addWire(name("\\proof_track_held"), address_width))
    module.connect(address, module.Mux(fresh(), chosen_address, ys.SigSpec(address_held), started))
    module.addDff(fresh(), ys.SigSpec(module.wire(name("\\" + clock_port))), address, ys.SigSpec(address_held))
    word_held = module.addWire(fresh(), width)
    word = ys.SigSpec(module.addWire(name(f"\\proof_{label}_word"), width))
    module.connect(word, module.Mux(fresh(), chosen_word, ys.SigSpec(word_held), started))

    active = module.And(fresh(), pin("CLK"), pin("MEN"))
    active = module.And(fresh(), active, module.Not(fresh(), pin("BIST_EN")))
    writing = module.And(fresh(), active, pin("WEN"))
    reading = module.And(fresh(), active, pin("REN"))
    hit = module.Eq(fresh(), pin("ADDR"), address)
    mask = pin("BM")
    old = module.Mux(fresh(), other_word, word, hit)
    merged = module.Or(fresh(), module.And(fresh(), old, module.Not(fresh(), mask)), module.And(fresh(), pin("DIN"), mask))
    merged_here = module.Or(fresh(), module.And(fresh(), word, module.Not(fresh(), mask)), module.And(fresh(), pin("DIN"), mask))

    word_next = module.Mux(fresh(), word, merged_here, module.And(fresh(), writing, hit))
    module.addDff(fresh(), ys.SigSpec(module.wire(name("\\" + clock_port))), word_next, ys.SigSpec(word_held))

    data = module.addWire(fresh(), width)
    data_next = module.Mux(fresh(), ys.SigSpec(data), old, reading)
    data_next = module.Mux(fresh(), data_next, merged, module.And(fresh(), writing, pin("REN")))
    module.addDff(fresh(), ys.SigSpec(module.wire(name("\\" + clock_port))), data_next, ys.SigSpec(data))
    module.connect(pin("DOUT"), ys.SigSpec(data))

    # a write with every mask bit set reads no stored bit
    full_write = module.And(fresh(), pin("WEN"), module.Eq(fresh(), mask, ones(width)))
    content_read = module.And(fresh(), reading, module.Not(fresh(), full_write))
    add_port(module, f"proof_{label}_READ", content_read)
    add_port(module, f"proof_{label}_READ_ADDR", module.Mux(fresh(), const(0, address_width), pin("ADDR"), content_read))
    add_port(module, f"proof_{label}_READ_WORD",
             module.Mux(fresh(), const(0, width), word, module.And(fresh(), content_read, hit)))
    module.remove(cell)


def open_boxes(module):
    """Each other RAM becomes ports: its read data an input shared by both
    designs, and its other pins outputs, each masked where the kit's model
    ignores it (address and read enable without MEN, data and mask without a
    write)."""
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if not kind.startswith("\\RM_IHPSG13_"):
            continue
        label = cell_label(cell)
        if label in modeled_rams:
            if cell.hasPort(name("\\B_CLK")):
                raise RuntimeError("only one-port RAMs are modeled: " + label)
            model_ram(module, cell)
            continue
        for side in ("A", "B"):
            if not cell.hasPort(name(f"\\{side}_CLK")):
                continue
            pin = lambda pin_name: cell.getPort(name(f"\\{side}_{pin_name}"))
            bist = pin("BIST_EN")
            active = module.And(fresh(), pin("CLK"), pin("MEN"))
            active = module.And(fresh(), active, module.Not(fresh(), bist))
            writing = module.And(fresh(), active, pin("WEN"))
            shown = {
                "BIST_EN": bist,
                "ACTIVE": active,
                "WRITE": writing,
                "READ": module.And(fresh(), active, pin("REN")),
                "ADDR": module.Mux(fresh(), const(0, pin("ADDR").size()), pin("ADDR"), active),
                "DIN": module.Mux(fresh(), const(0, pin("DIN").size()), pin("DIN"), writing),
                "BM": module.Mux(fresh(), const(0, pin("BM").size()), pin("BM"), writing),
            }
            for pin_name, signal in shown.items():
                add_port(module, f"proof_{label}_{side}_{pin_name}", signal)
            add_port(module, f"proof_{label}_{side}_DOUT", width=pin("DOUT").size(), output=False)
            module.connect(pin("DOUT"), ys.SigSpec(module.wire(name(f"\\proof_{label}_{side}_DOUT"))))
        module.remove(cell)
    module.fixup_ports()


def hold_inputs(module):
    for port in held_ports:
        wire = module.wire(name("\\" + port))
        if wire is None or not wire.port_input:
            continue
        wire.port_input = False
        module.connect(ys.SigSpec(wire), const(0, wire.width))
    module.fixup_ports()


# designs
run(f"read_liberty -lib {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
run(f"read_liberty -lib {kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")
run(f"read_liberty -lib {kit}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
sides = ("golden", "mutant") if with_mutant else ("golden",)
for side in sides:
    run(f"read_verilog -sv -icells {work}/{side}_words.v")
    run(f"rename {top} {side}")
    module = design.module(name("\\" + side))
    hold_inputs(module)
    one_clock(module)
    open_boxes(module)
run("hierarchy -check")
run("setundef -zero")
run("opt_clean")

# properties, read before the miter so that their names are known
properties = []
for entry in property_files:
    role, path = entry.split("=", 1)
    text = open(path).read()
    module_name = re.search(r"^module (\w+)", text, re.M).group(1)
    connects = re.findall(r"^// connect (\S+) (\S+)", text, re.M)
    substitutes = re.findall(r"^// substitute (\S+) (\S+)", text, re.M)
    run(f"read_verilog -sv {path}")
    properties.append((role, module_name, dict(connects), substitutes))
run("proc")

# the miter: shared inputs, both copies' outputs side by side
miter = design.addModule(name("\\miter"))
golden = design.module(name("\\golden"))
inputs = {}
outputs = {}
copies = {side: miter.addCell(name("\\" + ("gold" if side == "golden" else "gate")), name("\\" + side))
          for side in sides}
for wire in golden.wires_.values():
    port = wire.name.str().lstrip("\\")
    if wire.port_input:
        inputs[port] = miter.addWire(name("\\in_" + port), wire.width)
        inputs[port].port_input = True
        for cell in copies.values():
            cell.setPort(wire.name, ys.SigSpec(inputs[port]))
    elif wire.port_output:
        for side, cell in copies.items():
            tag = "gold" if side == "golden" else "gate"
            outputs[(tag, port)] = miter.addWire(name(f"\\{tag}_{port}"), wire.width)
            cell.setPort(wire.name, ys.SigSpec(outputs[(tag, port)]))
miter.fixup_ports()
run("flatten miter")
miter = design.module(name("\\miter"))


def net(text):
    """A net of the flattened miter: gold.X and gate.X in the two copies,
    in_X a shared input, gold_X and gate_X the copies' outputs."""
    wire = miter.wire(name("\\" + text))
    if wire is not None:
        return ys.SigSpec(wire)
    part = re.fullmatch(r"(.*)\[(\d+)(?::(\d+))?\]", text)
    wire = miter.wire(name("\\" + part.group(1))) if part else None
    if wire is None:
        raise RuntimeError("no net " + text)
    high = int(part.group(2))
    low = int(part.group(3)) if part.group(3) is not None else high
    return ys.SigSpec(wire, low, high - low + 1)


def default_net(port, width):
    if port in design_connects:
        target = design_connects[port]
        if miter.wire(name("\\gold." + target)) is not None:
            return net("gold." + target)
        return net("in_" + target)
    if port == "clk":
        return net("in_" + clock_port)
    if port[:5] in ("gold_", "gate_") and with_mutant:
        return net(port)
    if not with_mutant and miter.wire(name("\\gold." + port)) is not None:
        return net("gold." + port)
    if port.startswith("free_"):
        wire = miter.addWire(name("\\in_proof_" + port), width)
        wire.port_input = True
        return ys.SigSpec(wire)
    return net("in_" + port)


def cut(target):
    """Gives every cell that reads the net, under any of its names, a new
    wire instead, and returns that wire, which the caller drives. The net
    keeps its own driver for the readers named in a property."""
    root = alias_map(miter)
    keys = [root(ys.SigSpec(bit, 1)) for bit in target.to_sigbit_vector()]
    substitute = miter.addWire(fresh(), target.size())
    substitute_bits = ys.SigSpec(substitute).to_sigbit_vector()
    found = False
    for cell in list(miter.cells_.values()):
        for pin in list(cell.connections_.keys()):
            if cell.output(pin):
                continue
            bits = cell.getPort(pin).to_sigbit_vector()
            rebuilt = ys.SigSpec()
            changed = False
            for bit in bits:
                key = root(ys.SigSpec(bit, 1)) if bit.wire is not None else None
                if key is not None and key in keys:
                    rebuilt.append(ys.SigSpec(substitute_bits[keys.index(key)], 1))
                    changed = True
                else:
                    rebuilt.append(ys.SigSpec(bit, 1))
            if changed:
                cell.setPort(pin, rebuilt)
                found = True
    if not found:
        raise RuntimeError("no cell reads a substituted net")
    return ys.SigSpec(substitute)


# outputs compared in every cycle, except those that a check reads
checked = set()
for role, module_name, connects, substitutes in properties:
    for wire in design.module(name("\\" + module_name)).wires_.values():
        port = wire.name.str().lstrip("\\")
        if wire.port_input and port[:5] in ("gold_", "gate_") and port not in connects:
            checked.add(port[5:])

bad_terms = []
lemma_terms = []
invariant_terms = []
allowed_terms = []
if with_mutant:
    for (tag, port), wire in outputs.items():
        if tag == "gold" and port not in checked:
            bad_terms.append(miter.Ne(fresh(), ys.SigSpec(wire), ys.SigSpec(outputs[("gate", port)])))

# Register correspondence stated outright: every register that both copies
# hold under one name is equal, except those named apart, for which the
# checks give the cycles in which they must agree.
if with_mutant and apart is not None:
    patterns = apart.split()
    registers = {}
    for cell in miter.cells_.values():
        if not cell.type.str().startswith("$") or "dff" not in cell.type.str():
            continue
        output = cell.getPort(name("\\Q"))
        if not output.is_wire():
            continue
        label = output.as_wire().name.str().lstrip("\\")
        registers[label] = output
    for label, output in registers.items():
        if not label.startswith("gold."):
            continue
        other = registers.get("gate." + label[5:])
        if other is None or any(fnmatch.fnmatchcase(label[5:], pattern) for pattern in patterns):
            continue
        bad_terms.append(miter.Ne(fresh(), output, other))

for index, (role, module_name, connects, substitutes) in enumerate(properties):
    cell = miter.addCell(name(f"\\proof_{role}_{index}"), name("\\" + module_name))
    driven = {target: cut(net(target)) for port, target in substitutes}
    result = None
    for wire in design.module(name("\\" + module_name)).wires_.values():
        port = wire.name.str().lstrip("\\")
        if wire.port_output:
            if port in ("violated", "allowed"):
                result = miter.addWire(fresh(), 1)
                cell.setPort(wire.name, ys.SigSpec(result))
                if (port == "allowed") != (role == "assume"):
                    result = miter.Not(fresh(), ys.SigSpec(result))
            else:
                cell.setPort(wire.name, driven[dict(substitutes)[port]])
            continue
        if not wire.port_input:
            continue
        target = connects.get(port)
        if target is None:
            cell.setPort(wire.name, default_net(port, wire.width))
        else:
            cell.setPort(wire.name, net(target))
    if role == "free":
        continue
    if result is None:
        raise RuntimeError(module_name + " has no output 'violated' or 'allowed'")
    result = ys.SigSpec(result)
    if role == "check":
        bad_terms.append(result)
    elif role == "lemma":
        lemma_terms.append(result)
    elif role == "invariant":
        lemma_terms.append(result)
        invariant_terms.append(result)
    elif role == "assume":
        allowed_terms.append(result)
    else:
        raise RuntimeError("unknown role " + role)


def any_of(terms):
    signal = const(0, 1)
    for term in terms:
        signal = miter.Or(fresh(), signal, miter.ReduceOr(fresh(), term))
    return signal


def held_so_far(label, terms):
    """High while every term has held in every cycle up to this one."""
    holds = const(1, 1)
    for term in terms:
        holds = miter.And(fresh(), holds, term)
    broken = miter.addWire(name("\\proof_" + label + "_broken"), 1)
    miter.addDff(fresh(), net("in_" + clock_port), miter.Or(fresh(), ys.SigSpec(broken), miter.Not(fresh(), holds)),
                 ys.SigSpec(broken))
    return miter.And(fresh(), holds, miter.Not(fresh(), ys.SigSpec(broken)))


# A run that breaks an assumption counts for nothing from then on. The
# property may also rest on the invariants, which are proved first as lemmas.
judged = held_so_far("assumption", allowed_terms)
judged_with_invariants = miter.And(fresh(), judged,
                                   held_so_far("invariant", [miter.Not(fresh(), term) for term in invariant_terms]))

for label, terms, condition in (("property", bad_terms, judged_with_invariants), ("lemma", lemma_terms, judged)):
    if label == "lemma" and not terms:
        continue
    wire = miter.addWire(name("\\proof_" + label), 1)
    wire.port_output = True
    miter.connect(ys.SigSpec(wire), miter.And(fresh(), condition, any_of(terms)))
for wire in outputs.values():
    wire.port_output = False
miter.fixup_ports()

run("hierarchy -top miter")
run("flatten")
run("opt_clean -purge")
run("async2sync")
run("dffunmap")
run("opt_expr")
run("opt_clean -purge")
run("techmap")
run("opt_expr")
run("aigmap")
run("opt_clean -purge")
run("setundef -zero -undriven -init")
run(f"write_aiger -map {work}/miter.map {work}/miter.aig")
run("stat")
