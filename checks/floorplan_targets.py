#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The plan asks for chains of about 1,200 flops, read here as at most 5% more. Two chains then
# hold up to 2,520 flops of a coil group, beyond which the group needs a third chain and its ports.
CHAIN_LIMIT = 1260

# A placed design is projected by the cell area still to come from the clock tree, hold repair
# and the repairs at global route before it is held to the band. The placed DEF already holds
# placement repair, and the routed coil groups grew 2.5% (reset-2) and 2.2% (outline-1) from it,
# so 5% is taken. Three points either way is about 80 um of the outline's height, beyond which
# the outline is resized.
TARGETS = {
    "nbt_coil_group": {
        "utilization": (50.0, 56.0),
        "keepout_um": 10.0,
        "pins": [("*", "south")],
        "corner_pins": {},
        "macros": [("*u_history*", "N"), ("*u_state_re*", "FS"), ("*u_state_im*", "N")],
        "stacked": True,
        "chains": 2,
        "chain_limit": CHAIN_LIMIT,
        "signal_layer": "Metal5",
        "supply_layer": "TopMetal1",
    },
    "nbt_top": {
        "utilization": None,
        "keepout_um": 10.0,
        "pins": [("s_axis_*", "west"), ("m_axis_*", "east"), ("*", "south")],
        "corner_pins": {"core_clk": "southwest"},
        "macros": [("*u_coil_group_*", "N"), ("*", "FS")],
        "stacked": False,
        "chains": 13,
        "chain_limit": CHAIN_LIMIT,
        "signal_layer": "Metal5",
        "supply_layer": "TopMetal2",
    },
}

GROWTH_BEFORE_ROUTING = 1.05

SCAN_FLOP = "sg13g2_sdf*"
PLAIN_FLOP = "sg13g2_df*"
PASS_THROUGH = ["sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_dlygate*"]
SYNCHRONIZER_FIRST_STAGE = "*first_stage*"
NOT_LOGIC = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")


class Unreadable(Exception):
    pass


def read_lef(paths):
    masters, site = {}, None
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            if size and re.search(r"CLASS\s+CORE", match[2]):
                site = (float(size[1]), float(size[2]))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN\s+(\S+).*?DIRECTION\s+(\w+)", body, re.M | re.S)}
            masters[match[1]] = {
                "size": (float(size[1]), float(size[2])) if size else (0.0, 0.0),
                "class": " ".join(kind[1].split()) if kind else "",
                "pins": pins,
            }
    if not masters:
        raise Unreadable(f"no MACRO in {', '.join(map(str, paths))}")
    return masters, site


def statements(text, section):
    found = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not found:
        return None
    return [piece.strip() for piece in re.split(r";\s*(?=-|\Z)", found[1]) if piece.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text(errors="replace").replace("\\", "")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units[1])
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    design["rows"] = [(name, site, int(x) / scale, int(y) / scale, orient, int(count), int(step) / scale)
                      for name, site, x, y, orient, count, step in re.findall(
                          r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]

    components = statements(text, "COMPONENTS")
    pins = statements(text, "PINS")
    nets = statements(text, "NETS")
    if components is None or pins is None or nets is None:
        raise Unreadable(f"{path} lacks a COMPONENTS, PINS or NETS section")

    design["components"] = {}
    for entry in components:
        words = entry.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(place[2]) / scale, int(place[3]) / scale) if place else None,
            "orient": place[4] if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    design["pins"] = {}
    for entry in pins:
        words = entry.split()
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][words[1]] = {
            "net": net[1] if net else words[1],
            "use": use[1] if use else "SIGNAL",
            "direction": direction[1] if direction else "",
            "layers": layers,
            "at": (int(place[1]) / scale, int(place[2]) / scale) if place else None,
        }

    design["nets"], design["wire_layers"] = {}, set()
    for entry in nets:
        name = entry.split()[1]
        head = entry.split("+", 1)[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|FIXED|NEW)\s+(\S+)", entry):
            design["wire_layers"].add(layer)

    design["blockages"] = [tuple(int(value) / scale for value in rect) for rect in re.findall(
        r"-\s*PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    return design


def read_config(paths):
    # the level's settings win over the platform's, which only supply defaults
    settings = {}
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
            if match:
                settings.setdefault(match[1], match[2])
    return settings


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Report:
    def __init__(self, prefix, pending):
        self.prefix = prefix
        self.pending = dict.fromkeys(pending, 0)
        self.failed = self.passed = self.open = 0

    def item(self, name, good, detail):
        listed = [key for key in self.pending if fnmatch.fnmatchcase(f"{self.prefix}/{name}", key)]
        if good:
            verdict = "PASS"
            self.passed += 1
        elif listed:
            verdict = "OPEN"
            self.open += 1
            for key in listed:
                self.pending[key] += 1
        else:
            verdict = "FAIL"
            self.failed += 1
        print(f"{verdict} {name}: {detail}")

    def close(self):
        for key, count in self.pending.items():
            self.item(f"pending/{key}", count > 0, "the row covers a failing item" if count else "no failing item lies under this row, so it must be removed")


def read_pending(path, level):
    # own rows have a key without a colon, such as floorplan_targets/nbt_coil_group/chain/*
    if not Path(path).exists():
        return []
    keys = []
    for line in Path(path).read_text().splitlines():
        key = (line.split() or [""])[0]
        parts = key.split("/")
        if ":" not in key and len(parts) > 2 and parts[0] == "floorplan_targets" and fnmatch.fnmatchcase(level, parts[1]):
            keys.append(key)
    return keys


def check_utilization(report, design, masters, site, target, stage):
    if target["utilization"] is None:
        print("note utilization: not a target at this level")
        return
    if not design["rows"] or site is None:
        raise Unreadable("the DEF has no rows, or the LEF no core site")
    left = min(row[2] for row in design["rows"])
    bottom = min(row[3] for row in design["rows"])
    right = max(row[2] + row[5] * row[6] for row in design["rows"])
    top = max(row[3] for row in design["rows"]) + site[1]
    core = (right - left) * (top - bottom)
    logic = macros = spares = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']} ({name})")
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"].startswith("CORE") and master["class"] not in NOT_LOGIC and "decap" not in component["master"]:
            logic += area
            if name.startswith("spare_"):
                spares += area
    growth = GROWTH_BEFORE_ROUTING if stage == "placed" else 1.0
    percent = 100.0 * (logic * growth + macros) / core
    low, high = target["utilization"]
    report.item("utilization", low <= percent <= high,
                f"{percent:.1f}% ({logic:.0f} um2 of cells with {spares:.0f} um2 of spares and their ties, x {growth}, "
                f"{macros:.0f} um2 of macros, core {core:.0f} um2), band {low:.0f} to {high:.0f}%")


def check_keepouts(report, design, masters, site, settings, target):
    needed_x = needed_y = target["keepout_um"]
    placer_halo = settings.get("MACRO_PLACE_HALO", "").split()
    if placer_halo:
        needed_x, needed_y = max(needed_x, float(placer_halo[0])), max(needed_y, float(placer_halo[-1]))
    if settings.get("MACRO_ROWS_HALO_X"):
        needed_x = max(needed_x, float(settings["MACRO_ROWS_HALO_X"]))
    if settings.get("MACRO_ROWS_HALO_Y"):
        needed_y = max(needed_y, float(settings["MACRO_ROWS_HALO_Y"]))
    macros = {name: one for name, one in design["components"].items() if masters[one["master"]]["class"].startswith("BLOCK")}
    if not macros:
        report.item("keepouts", False, "the DEF holds no macro")
        return
    cells = [box(one, masters) for one in design["components"].values()
             if one["at"] and masters[one["master"]]["class"].startswith("CORE") and masters[one["master"]]["class"] not in NOT_LOGIC]
    rows = {}
    for _, _, x, y, _, count, step in design["rows"]:
        rows.setdefault(round(y, 3), []).append((x, x + count * step))
    for name, macro in sorted(macros.items()):
        if macro["at"] is None:
            report.item(f"keepouts/{name}", False, "the macro is not placed")
            continue
        outline = box(macro, masters)
        ring = (outline[0] - needed_x, outline[1] - needed_y, outline[2] + needed_x, outline[3] + needed_y)
        halo = macro["halo"]
        kept = halo is not None and min(halo[0], halo[2]) >= needed_x - 1e-6 and min(halo[1], halo[3]) >= needed_y - 1e-6
        if not kept:
            kept = kept_out(ring, outline, design, rows, site[1])
        intruders = sum(1 for cell in cells if overlaps(cell, ring))
        report.item(f"keepouts/{name}", kept and intruders == 0,
                    f"halo {halo if halo else 'none in the DEF'}, {intruders} cells within {needed_x:g} x {needed_y:g} um, "
                    + ("rows and blockages keep the ring free" if kept else "rows or no blockage leave room in the ring"))


def kept_out(ring, outline, design, rows, row_height):
    # sample the ring every micron: each point inside the die lies in a placement blockage or in no row
    die, blockages = design["die"], design["blockages"]
    step = 1.0
    y = ring[1]
    while y <= ring[3]:
        spans = [span for bottom, found in rows.items() if bottom < y < bottom + row_height for span in found]
        x = ring[0]
        while x <= ring[2]:
            inside_die = die[0] < x < die[2] and die[1] < y < die[3]
            in_macro = outline[0] < x < outline[2] and outline[1] < y < outline[3]
            in_row = any(left < x < right for left, right in spans)
            blocked = any(b[0] - 0.01 <= x <= b[2] + 0.01 and b[1] - 0.01 <= y <= b[3] + 0.01 for b in blockages)
            if inside_die and not in_macro and in_row and not blocked:
                return False
            x += step
        y += step
    return True


def side_of(point, die):
    gaps = {"west": point[0] - die[0], "south": point[1] - die[1], "east": die[2] - point[0], "north": die[3] - point[1]}
    side = min(gaps, key=gaps.get)
    return side, gaps[side]


def check_pins(report, design, target):
    die = design["die"]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        expected = next(side for pattern, side in target["pins"] if fnmatch.fnmatchcase(name, pattern))
        side, gap = side_of(pin["at"], die)
        if gap > 1.0 or side != expected:
            wrong.append(f"{name} {side} {gap:.1f} um in, not {expected}")
    signals = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.item("pin_sides", signals > 0 and not wrong,
                f"{signals} signal pins, {len(wrong)} off their edge" + (f": {', '.join(wrong[:5])}" if wrong else ""))
    for name, corner in target["corner_pins"].items():
        pin = design["pins"].get(name)
        if pin is None or pin["at"] is None:
            report.item(f"pin_corner/{name}", False, "pin missing or unplaced")
            continue
        reach = 0.05 * (die[2] - die[0])
        distance = pin["at"][0] - die[0] if corner.endswith("west") else die[2] - pin["at"][0]
        report.item(f"pin_corner/{name}", distance <= reach, f"{distance:.0f} um from the {corner} corner, at most {reach:.0f}")


def check_macros(report, design, masters, target):
    macros = {name: one for name, one in design["components"].items() if masters[one["master"]]["class"].startswith("BLOCK")}
    if not macros:
        report.item("macro_orientation", False, "the DEF holds no macro")
        return
    for name, macro in sorted(macros.items()):
        expected = next((orient for pattern, orient in target["macros"] if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            report.item(f"macro_orientation/{name}", False, "no planned orientation for this macro")
        else:
            report.item(f"macro_orientation/{name}", macro["orient"] == expected, f"{macro['orient']}, planned {expected}")
    if target["stacked"]:
        order = []
        for pattern, _ in target["macros"]:
            found = [one for name, one in macros.items() if fnmatch.fnmatchcase(name, pattern)]
            if len(found) != 1 or found[0]["at"] is None:
                report.item("macro_stack", False, f"expected one placed macro matching {pattern}, found {len(found)}")
                return
            order.append((pattern, found[0]["at"][1]))
        falling = all(first[1] > second[1] for first, second in zip(order, order[1:]))
        report.item("macro_stack", falling, "north to south: " + ", ".join(f"{pattern.strip('*')} at y {y:.1f}" for pattern, y in order))


def check_chains(report, design, masters, target):
    drivers, loads = {}, {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance == "PIN":
                continue
            master = masters.get(design["components"].get(instance, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    outputs_on = {}
    for name, pin in design["pins"].items():
        if pin["direction"] == "OUTPUT":
            outputs_on.setdefault(pin["net"], []).append(name)

    def master_of(instance):
        return design["components"][instance]["master"]

    def next_elements(net, seen):
        found, waiting = [], [net]
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [("port", name) for name in outputs_on.get(current, []) if name.startswith("scan_out")]
            for instance, pin in loads.get(current, []):
                master = master_of(instance)
                if fnmatch.fnmatchcase(master, SCAN_FLOP) and pin == "SCD":
                    found.append(("flop", instance))
                elif any(fnmatch.fnmatchcase(master, pattern) for pattern in PASS_THROUGH):
                    waiting += [drivers[(instance, out)] for out, way in masters[master]["pins"].items()
                                if way == "OUTPUT" and (instance, out) in drivers]
                elif masters[master]["class"].startswith("BLOCK") and pin.startswith("scan_in"):
                    found.append(("block", f"{instance}/{pin}"))
        return found

    scan_flops = {name for name, one in design["components"].items() if fnmatch.fnmatchcase(one["master"], SCAN_FLOP)}
    plain_flops = sorted(name for name, one in design["components"].items() if fnmatch.fnmatchcase(one["master"], PLAIN_FLOP))
    report.item("full_scan", not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan"
                + (f": {', '.join(plain_flops[:3])}" if plain_flops else ""))

    inputs = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)), key=lambda name: int(name[8:-1]))
    report.item("chain_count", len(inputs) == target["chains"], f"{len(inputs)} scan inputs, {target['chains']} planned")
    chained = set()
    for start in inputs:
        index = start[8:-1]
        net, seen, length, last, trouble, through = port_net[start], set(), 0, None, None, []
        while True:
            following = next_elements(net, seen)
            if len(following) != 1:
                trouble = f"{'breaks' if not following else 'forks'} after {last or start}"
                break
            kind, name = following[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    trouble = f"ends at {name}"
                break
            if kind == "block":
                instance, pin = name.split("/")
                net = next((net for (inst, out), net in drivers.items() if inst == instance and out == pin.replace("scan_in", "scan_out")), None)
                if net is None:
                    trouble = f"stops inside {instance}"
                    break
                last = name
                through.append(instance)
                continue
            if name in chained:
                trouble = f"meets {name} a second time"
                break
            chained.add(name)
            length += 1
            last = name
            net = drivers.get((name, "Q")) or drivers.get((name, "Q_N"))
            if net is None:
                trouble = f"{name} drives no net"
                break
        good = trouble is None and length <= target["chain_limit"]
        if good and last and fnmatch.fnmatchcase(last, SYNCHRONIZER_FIRST_STAGE):
            good, trouble = False, f"ends on the synchronizer stage {last}"
        detail = f"{length} flops at this level, at most {target['chain_limit']}"
        if through:
            detail += f", through {', '.join(through)}, whose own chains are checked at their level"
        report.item(f"chain/{index}", good, detail + (f", {trouble}" if trouble else ""))
    # Spare flops stay off the chains by the spare rule (the flow reference, section Spare cells).
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    if spare_flops:
        print(f"note chain_members: {len(spare_flops)} spare flops off the chains")
    loose = sorted(scan_flops - chained - spare_flops)
    report.item("chain_members", not loose, f"{len(chained)} of {len(scan_flops)} scan flops on a chain"
                + (f", not: {', '.join(loose[:3])}" if loose else ""))


def check_layers(report, design, settings, target):
    highest = LAYERS.index(target["signal_layer"])
    lowest_set, highest_set = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if lowest_set not in LAYERS or highest_set not in LAYERS:
        report.item("routing_layers/settings", False, f"MIN_ROUTING_LAYER {lowest_set}, MAX_ROUTING_LAYER {highest_set}: both must name a layer")
    else:
        report.item("routing_layers/settings", LAYERS.index(highest_set) <= highest and LAYERS.index(lowest_set) <= LAYERS.index(highest_set),
                    f"{lowest_set} to {highest_set}, signals at most {target['signal_layer']}")
    high_pins = sorted(name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                       and any(layer not in LAYERS[:highest + 1] for layer in pin["layers"]))
    report.item("routing_layers/pins", not high_pins, f"{len(high_pins)} signal pins above {target['signal_layer']}"
                + (f": {', '.join(high_pins[:5])}" if high_pins else ""))
    high_wires = sorted(layer for layer in design["wire_layers"] if layer in LAYERS and LAYERS.index(layer) > highest)
    report.item("routing_layers/wires", not high_wires, f"signal wires on {', '.join(sorted(design['wire_layers'])) or 'no layer yet'}")
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wrong = sorted(name for name, pin in supplies.items() if target["supply_layer"] not in pin["layers"])
    report.item("supply_pins", bool(supplies) and not wrong,
                f"{len(supplies)} supply pins, on {target['supply_layer']} planned" + (f", not: {', '.join(wrong)}" if wrong else ""))


def kit_lefs():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return [root / "sg13g2_stdcell/lef/sg13g2_tech.lef", root / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            *sorted((root / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, action="append")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    prefix = f"floorplan_targets/{arguments.level}"
    report = Report(prefix, read_pending(arguments.pending, arguments.level))
    try:
        masters, site = read_lef(kit_lefs() + arguments.lef)
        design = read_def(arguments.def_path)
        settings = read_config(arguments.config)
        unknown = sorted({one["master"] for one in design["components"].values()} - masters.keys())
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(unknown[:5])}")
        target = TARGETS[arguments.level]
        check_utilization(report, design, masters, site, target, arguments.stage)
        check_keepouts(report, design, masters, site, settings, target)
        check_pins(report, design, target)
        check_macros(report, design, masters, target)
        check_chains(report, design, masters, target)
        check_layers(report, design, settings, target)
        report.close()
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL unreadable: {type(error).__name__} {error}")
        return 2
    if report.open:
        print(f"{report.open} open items are on the pending list")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
