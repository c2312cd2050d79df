# Run as: PROOF_DIR=DIR yosys -y tools/mutant_miter.py, with PDK_ROOT set
# Reads WORK_DIR/golden_words.v and mutant_words.v (word cells of the
# reference writer) and writes WORK_DIR/miter.aig, one clock and zero start.
import os
from pyosys import libyosys as ys

work = os.environ["PROOF_DIR"]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString(text)


def const(value, width):
    return ys.SigSpec(ys.Const(value, width))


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


run(f"read_liberty -lib {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
run(f"read_liberty -lib {kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")
run(f"read_liberty -lib {kit}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
for side in ("golden", "mutant"):
    run(f"read_verilog -sv -icells {work}/{side}_words.v")
    run(f"rename nbt_top {side}")


def one_clock(module):
    """Moves every register and RAM onto core_clk with an enable.

    A flip-flop behind a latch clock gate takes the gate's enable, as it was
    before the rising edge. axi_clk rises with every second core_clk edge,
    so its registers take a toggling enable."""
    root = alias_map(module)
    core_clk = ys.SigSpec(module.wire(name("\\core_clk")))
    core_key = root(core_clk)
    axi_key = root(ys.SigSpec(module.wire(name("\\axi_clk"))))

    tick = module.addWire(name("\\proof_axi_tick"), 1)
    tick_next = module.Not(fresh(), ys.SigSpec(tick))
    module.addDff(fresh(), core_clk, tick_next, ys.SigSpec(tick))

    gates = {}
    gate_cells = []
    for cell in list(module.cells_.values()):
        if cell.type.str() == "\\sg13g2_slgcp_1":
            enable = module.Or(fresh(), cell.getPort(name("\\GATE")), cell.getPort(name("\\SCE")))
            gates[root(cell.getPort(name("\\GCLK")))] = (cell.getPort(name("\\CLK")), enable)
            gate_cells.append(cell)

    def enable_of(clock):
        key = root(clock)
        if key == core_key:
            return None
        if key == axi_key:
            return ys.SigSpec(tick)
        if key in gates:
            parent, enable = gates[key]
            outer = enable_of(parent)
            if outer is None:
                return enable
            return module.And(fresh(), enable, outer)
        raise RuntimeError(f"{module.name.str()}: a clock that is neither core_clk, axi_clk nor gated: {key}")

    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind in ("$dff", "$adff"):
            if cell.getParam(name("\\CLK_POLARITY")).as_int() != 1:
                raise RuntimeError("falling-edge register " + cell.name.str())
            enable = enable_of(cell.getPort(name("\\CLK")))
            cell.setPort(name("\\CLK"), core_clk)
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


def open_boxes(module):
    """Each RAM becomes ports: its read data an input shared by both designs,
    and its other pins outputs, each masked where the kit's model ignores it
    (address and read enable without MEN, data and mask without a write)."""
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if not kind.startswith("\\RM_IHPSG13_"):
            continue
        label = cell.name.str().lstrip("\\").replace(".", "_").replace("[", "_").replace("]", "_")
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
                wire = module.addWire(name(f"\\proof_{label}_{side}_{pin_name}"), signal.size())
                wire.port_output = True
                module.connect(ys.SigSpec(wire), signal)
            data = pin("DOUT")
            wire = module.addWire(name(f"\\proof_{label}_{side}_DOUT"), data.size())
            wire.port_input = True
            module.connect(data, ys.SigSpec(wire))
        module.remove(cell)
    module.fixup_ports()


for side in ("golden", "mutant"):
    module = design.module(name("\\" + side))
    one_clock(module)
    open_boxes(module)

run("hierarchy -check")
run("setundef -zero")
run("opt_clean")
run("miter -equiv -flatten golden mutant miter")
run("hierarchy -top miter")
run("flatten")


def add_lemma(path):
    """A lemma module reads miter nets, named in its '// connect PORT NET'
    lines, and its output 'violated' becomes the miter's last output. A line
    '// substitute PORT NET' lets the lemma's output PORT drive NET, whose
    driver then feeds the lemma's inputs on NET alone."""
    run(f"read_verilog -sv {path}")
    run("proc")
    miter = design.module(name("\\miter"))
    connects = []
    substitutes = []
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[:2] == ["//", "connect"]:
            connects.append((words[2], words[3]))
        if len(words) == 4 and words[:2] == ["//", "substitute"]:
            substitutes.append((words[2], words[3]))

    # cut each substituted net from its driver, a cell pin or an alias
    original = {}
    for port, net in substitutes:
        wire = miter.wire(name("\\" + net))
        if wire is None:
            raise RuntimeError("the lemma names no net " + net)
        targets = [bit_key(bit) for bit in ys.SigSpec(wire).to_sigbit_vector()]
        driven = miter.addWire(name("\\proof_driver_" + port), wire.width)
        driven_bits = ys.SigSpec(driven).to_sigbit_vector()
        found = [None] * wire.width
        for cell in list(miter.cells_.values()):
            for pin in list(cell.connections_.keys()):
                if not cell.output(pin):
                    continue
                signal = cell.getPort(pin)
                bits = signal.to_sigbit_vector()
                changed = False
                rebuilt = ys.SigSpec()
                for bit in bits:
                    key = bit_key(bit)
                    if key in targets:
                        index = targets.index(key)
                        rebuilt.append(ys.SigSpec(driven_bits[index], 1))
                        found[index] = ys.SigSpec(driven_bits[index], 1)
                        changed = True
                    else:
                        rebuilt.append(ys.SigSpec(bit, 1))
                if changed:
                    cell.setPort(pin, rebuilt)
        kept = []
        for left, right in miter.connections():
            keep_left, keep_right = ys.SigSpec(), ys.SigSpec()
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                key = bit_key(a)
                if key in targets:
                    found[targets.index(key)] = ys.SigSpec(b, 1)
                else:
                    keep_left.append(ys.SigSpec(a, 1))
                    keep_right.append(ys.SigSpec(b, 1))
            if keep_left.size():
                kept.append((keep_left, keep_right))
        miter.new_connections(kept)
        if any(bit is None for bit in found):
            raise RuntimeError("no driver found for all of " + net)
        source = ys.SigSpec()
        for bit in found:
            source.append(bit)
        original[net] = source

    cell = miter.addCell(name("\\proof_lemma"), name("\\lemma"))
    for port, net in connects:
        if net in original:
            cell.setPort(name("\\" + port), original[net])
            continue
        wire = miter.wire(name("\\" + net))
        if wire is None:
            raise RuntimeError("the lemma names no net " + net)
        cell.setPort(name("\\" + port), ys.SigSpec(wire))
    for port, net in substitutes:
        cell.setPort(name("\\" + port), ys.SigSpec(miter.wire(name("\\" + net))))
    violated = miter.addWire(name("\\violated"), 1)
    violated.port_output = True
    cell.setPort(name("\\violated"), ys.SigSpec(violated))
    miter.fixup_ports()
    run("hierarchy -top miter")
    run("flatten")


# functional mode: scan and the test bypasses stay off
miter = design.module(name("\\miter"))
for port in ("test_mode", "scan_en"):
    wire = miter.wire(name("\\in_" + port))
    wire.port_input = False
    miter.connect(ys.SigSpec(wire), const(0, 1))
miter.fixup_ports()

if os.environ.get("PROOF_LEMMA"):
    add_lemma(os.environ["PROOF_LEMMA"])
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
