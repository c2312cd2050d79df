#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def fail(message):
    sys.exit(f"rc_fit: {message}")


def unescape(name):
    return name.replace("\\", "")


# routed length per layer (um) and cut count per via layer of every net in a DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        fail(f"{path} has no UNITS line")
    dbu = float(match.group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    nets = {}
    for statement in text[start.end():end.start()].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        use = "SIGNAL"
        if "USE" in words:
            use = words[words.index("USE") + 1]
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        layer = None
        point = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                point = None
                index += 2
                continue
            if word == "RECT":
                index += 7
                continue
            if word == "VIRTUAL":
                point = None
                index += 1
                continue
            if word == "(" and layer is not None:
                x, y = words[index + 1], words[index + 2]
                close = words.index(")", index)
                if point is None:
                    point = (float(x), float(y))
                else:
                    x = point[0] if x == "*" else float(x)
                    y = point[1] if y == "*" else float(y)
                    if layer in lengths:
                        lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / dbu
                    point = (x, y)
                index = close + 1
                continue
            if layer is not None and point is not None:
                cut = word.split("_")[0]
                if cut in cuts:
                    cuts[cut] += 1
            index += 1
        nets[name] = (use, lengths, cuts)
    return nets


# total capacitance (pF) and summed resistance (ohm) of every net in a SPEF
def read_spef(path):
    names = {}
    nets = {}
    c_unit = 1.0
    r_unit = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*C_UNIT":
                c_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif keyword == "*R_UNIT":
                r_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif keyword.startswith("*") and keyword[1:].isdigit() and len(words) == 2 and net is None:
                names[keyword] = unescape(words[1])
            elif keyword == "*D_NET":
                net = names.get(words[1], unescape(words[1]))
                nets[net] = [float(words[2]) * c_unit, 0.0]
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                net = None
                section = None
            elif section == "*RES" and net is not None and len(words) == 4:
                nets[net][1] += float(words[3]) * r_unit
    if not nets:
        fail(f"{path} has no D_NET")
    return nets


def read_estimate(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(maxsplit=1)
            if len(words) == 2:
                lengths[unescape(words[1].strip())] = float(words[0])
    if not lengths:
        fail(f"{path} has no net")
    return lengths


def matrix(pairs, layers, cuts):
    rows = []
    for lengths, counts in pairs:
        rows.append([lengths[layer] for layer in layers] + [counts[cut] for cut in cuts])
    return numpy.array(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--estimate", required=True, help="estimated length (um) of every net before routing")
    parser.add_argument("--global-route", help="files PREFIX.LAYER with the global-route length (um) of every net on LAYER")
    parser.add_argument("--estimate-wire", help="estimated length (um) of every net with the wire values doubled")
    parser.add_argument("--estimate-spef", nargs=2, metavar=("ONE", "TWO"),
                        help="SPEF files of the estimate at 1 and at 2 kohm per micron on every layer and wire")
    parser.add_argument("--tcl", help="write the fitted set_layer_rc and set_wire_rc lines here")
    parser.add_argument("--clock-tcl", help="write the clock nets' values to PREFIX_place.tcl and PREFIX_grt.tcl")
    arguments = parser.parse_args()

    routes = read_def(arguments.def_file)
    extracted = read_spef(arguments.spef_file)
    estimated = read_estimate(arguments.estimate)

    # nets in both files with routing
    samples = {"SIGNAL": [], "CLOCK": []}
    for name, (use, lengths, cuts) in routes.items():
        if name not in extracted or sum(lengths.values()) <= 0.0:
            continue
        if use in samples:
            samples[use].append((lengths, cuts, *extracted[name]))
    if len(samples["SIGNAL"]) < 100:
        fail(f"only {len(samples['SIGNAL'])} routed signal nets are matched between DEF and SPEF")
    if not samples["CLOCK"]:
        fail("no routed clock net is matched between DEF and SPEF")

    # per-layer fit over the signal nets
    signal = samples["SIGNAL"]
    lengths = matrix([(item[0], item[1]) for item in signal], LAYERS, [])
    with_cuts = matrix([(item[0], item[1]) for item in signal], LAYERS, CUTS)
    capacitance = numpy.array([item[2] for item in signal])
    resistance = numpy.array([item[3] for item in signal])
    layer_cap, *unused = numpy.linalg.lstsq(lengths, capacitance, rcond=None)
    layer_res_cut, *unused = numpy.linalg.lstsq(with_cuts, resistance, rcond=None)
    layer_res = layer_res_cut[:len(LAYERS)]
    cut_res = layer_res_cut[len(LAYERS):]

    # Metal1 carries too little signal wire for a fit of its own, so it takes the Metal2
    # value when its fit comes out unphysical.
    for values in (layer_cap, layer_res):
        if values[0] <= 0.0:
            values[0] = values[1]
    if (layer_cap <= 0).any() or (layer_res <= 0).any():
        fail("the fit gives a non-positive capacitance or resistance per micron")
    cut_res = numpy.maximum(cut_res, 0.0)

    fitted_cap = lengths @ layer_cap
    fitted_res = with_cuts @ layer_res_cut
    total = lengths.sum(axis=0)

    print(f"nets fitted: {len(signal)} signal, {len(samples['CLOCK'])} clock")
    print(f"{'layer':8} {'wire_um':>12} {'share':>7} {'cap_pF_um':>11} {'res_kohm_um':>12}")
    for position, layer in enumerate(LAYERS):
        print(f"{layer:8} {total[position]:12.0f} {total[position] / total.sum():7.3f} "
              f"{layer_cap[position]:11.4e} {layer_res[position] / 1e3:12.4e}")
    for position, cut in enumerate(CUTS):
        print(f"{cut:8} {int(with_cuts[:, len(LAYERS) + position].sum()):12d} cuts {cut_res[position]:8.2f} ohm")
    cap_error = fitted_cap.sum() / capacitance.sum() - 1
    res_error = fitted_res.sum() / resistance.sum() - 1
    spread = numpy.std(fitted_cap / capacitance - 1)
    print(f"signal total cap {capacitance.sum():.2f} pF, fitted {fitted_cap.sum():.2f} pF ({100 * cap_error:+.2f}%), "
          f"per-net spread {100 * spread:.1f}%")
    print(f"signal total res {resistance.sum() / 1e3:.1f} kohm, fitted {fitted_res.sum() / 1e3:.1f} kohm ({100 * res_error:+.2f}%)")

    # Wire RC for estimates before routing, fitted by least squares against the estimated length
    # of each net, so that it covers the routed layer mix, the vias and the detours alike.
    wire_rc = {}
    use = "SIGNAL"
    names = [name for name, route in routes.items()
             if route[0] == use and name in extracted and estimated.get(name, 0.0) > 0.0]
    if not names:
        fail(f"no {use.lower()} net has both an estimate and an extraction")
    length = numpy.array([estimated[name] for name in names])
    cap = numpy.array([extracted[name][0] for name in names])
    res = numpy.array([extracted[name][1] for name in names])
    wire_cap = float(length @ cap / (length @ length))
    wire_res = float(length @ res / (length @ length)) / 1e3
    wire_rc[use] = (wire_res, wire_cap)
    routed = sum(sum(routes[name][1].values()) for name in names)
    share = {layer: sum(routes[name][1][layer] for name in names) / routed for layer in LAYERS}
    mix = " ".join(f"{layer} {100 * share[layer]:.0f}%" for layer in LAYERS)
    mixed_cap = sum(share[layer] * layer_cap[position] for position, layer in enumerate(LAYERS))
    print(f"{use.lower()} wire: {len(names)} nets, routed {routed / 1e3:.1f} mm ({mix}), estimated {length.sum() / 1e3:.1f} mm")
    print(f"{use.lower()} wire: layer mix {mixed_cap:.4e} pF/um per routed micron, "
          f"fitted {wire_cap:.4e} pF/um and {wire_res:.4e} kohm/um per estimated micron")

    # Per-layer values for the global route estimate, fitted against each net's global-route
    # length on each layer, which runs longer than the routed length on Metal3 and Metal5. Via
    # resistance stays the technology LEF's, counted on the routed cuts.
    if arguments.global_route:
        guide = {layer: read_estimate(f"{arguments.global_route}.{layer}") for layer in LAYERS}
        names = [name for name, route in routes.items() if route[0] == "SIGNAL" and name in extracted
                 and sum(guide[layer].get(name, 0.0) for layer in LAYERS) > 0.0]
        if len(names) < 100:
            fail(f"only {len(names)} signal nets have a global route and an extraction")
        routed_layers = LAYERS[1:]
        guide_lengths = numpy.array([[guide[layer].get(name, 0.0) for layer in routed_layers] for name in names])
        cap = numpy.array([extracted[name][0] for name in names])
        res = numpy.array([extracted[name][1] for name in names])
        cuts = numpy.array([[routes[name][2][cut] for cut in CUTS] for name in names])
        res_wire = res - cuts @ cut_res
        guide_cap, *unused = numpy.linalg.lstsq(guide_lengths, cap, rcond=None)
        guide_res, *unused = numpy.linalg.lstsq(guide_lengths, res_wire, rcond=None)
        if (guide_cap <= 0).any() or (guide_res <= 0).any():
            fail("the global-route fit gives a non-positive capacitance or resistance per micron")
        total = guide_lengths.sum(axis=0)
        routed_total = numpy.array([sum(routes[name][1][layer] for name in names) for layer in routed_layers])
        print(f"global route: {len(names)} signal nets")
        print(f"{'layer':8} {'guide_um':>12} {'routed_um':>12} {'cap_pF_um':>11} {'res_kohm_um':>12}")
        for position, layer in enumerate(routed_layers):
            print(f"{layer:8} {total[position]:12.0f} {routed_total[position]:12.0f} "
                  f"{guide_cap[position]:11.4e} {guide_res[position] / 1e3:12.4e}")
        fitted = guide_lengths @ guide_cap
        print(f"global route: signal total cap {cap.sum():.2f} pF, fitted {fitted.sum():.2f} pF "
              f"({100 * (fitted.sum() / cap.sum() - 1):+.2f}%)")
        for position, layer in enumerate(routed_layers):
            layer_cap[position + 1] = guide_cap[position]
            layer_res[position + 1] = guide_res[position]

    clock = fit_clock(arguments, routes, extracted, estimated, cut_res) if arguments.clock_tcl else None

    def write_layer_rc(path, layers, cap, res, wires):
        with open(path, "w") as handle:
            for position, layer in enumerate(layers):
                handle.write(f"set_layer_rc -layer {layer} -resistance {res[position] / 1e3:.4e} "
                             f"-capacitance {cap[position]:.4e}\n")
            for position, cut in enumerate(CUTS):
                handle.write(f"set_layer_rc -via {cut} -resistance {cut_res[position] / 1e3:.4e}\n")
            for use, (res_um, cap_um) in wires:
                handle.write(f"set_wire_rc -{use} -resistance {res_um:.4e} -capacitance {cap_um:.4e}\n")

    if arguments.tcl:
        wires = [("signal", wire_rc["SIGNAL"])]
        if clock:
            wires.append(("clock", clock["trunk"]))
        write_layer_rc(arguments.tcl, LAYERS, layer_cap, layer_res, wires)
    if clock:
        wires = [("signal", clock["leaf"]), ("clock", clock["trunk"])]
        trunk_res, trunk_cap = clock["trunk"]
        write_layer_rc(f"{arguments.clock_tcl}_place.tcl", LAYERS, [trunk_cap] * len(LAYERS),
                       [trunk_res * 1e3] * len(LAYERS), wires)
        grt_cap = numpy.concatenate(([layer_cap[0]], clock["layer_cap"]))
        grt_res = numpy.concatenate(([layer_res[0]], clock["layer_res"]))
        write_layer_rc(f"{arguments.clock_tcl}_grt.tcl", LAYERS, grt_cap, grt_res, wires)


# Clock nets get values of their own. On a placement the estimate prices the upper levels of the
# tree (trunks) by the layer values and the nets at the register clock pins (leaves) by the wire
# values, so each kind is fitted per estimated micron apart. On global routes every clock net
# is priced per layer, and the layer values are fitted as for the signal nets.
def fit_clock(arguments, routes, extracted, estimated, cut_res):
    if not arguments.estimate_wire or not arguments.estimate_spef or not arguments.global_route:
        fail("the clock fit needs --estimate-wire, --estimate-spef and --global-route")
    doubled = read_estimate(arguments.estimate_wire)
    one, two = (read_spef(path) for path in arguments.estimate_spef)
    names = [name for name, route in routes.items() if route[0] == "CLOCK" and name in extracted
             and estimated.get(name, 0.0) > 0.0 and name in doubled and name in one and name in two]
    if not names:
        fail("no clock net has an estimate and an extraction")
    kinds = {"trunk": [], "leaf": []}
    for name in names:
        kinds["trunk" if doubled[name] < 1.5 * estimated[name] else "leaf"].append(name)
    result = {}
    for kind, members in kinds.items():
        if not members:
            fail(f"no clock net is priced as a {kind} of the tree")
        length = numpy.array([estimated[name] for name in members])
        cap = numpy.array([extracted[name][0] for name in members])
        res = numpy.array([extracted[name][1] for name in members])
        cuts = numpy.array([[routes[name][2][cut] for cut in CUTS] for name in members])

        # The estimate's resistance is its own vias plus the wire value times a length of its
        # own, which need not be the capacitance's, both read from the two estimates. The wire
        # value is fitted to the extracted metal alone, without the routed cuts, because fitted
        # to the whole resistance it spreads the via stacks at the pins along the wire and makes
        # the clock pins late.
        wire = numpy.array([two[name][1] - one[name][1] for name in members])
        vias = numpy.array([one[name][1] for name in members]) - wire
        metal = res - cuts @ cut_res
        wire_cap = float(length @ cap / (length @ length))
        wire_res = float(wire @ metal / (wire @ wire))
        if wire_cap <= 0.0 or wire_res <= 0.0:
            fail(f"the {kind} fit gives a non-positive capacitance or resistance per micron")
        result[kind] = (wire_res, wire_cap)
        routed = sum(sum(routes[name][1].values()) for name in members)
        print(f"clock {kind}: {len(members)} nets, routed {routed / 1e3:.1f} mm, estimated {length.sum() / 1e3:.1f} mm, "
              f"extracted {res.sum() / 1e3:.1f} kohm, of which cuts {(cuts @ cut_res).sum() / 1e3:.1f} kohm, "
              f"estimate's vias {vias.sum() / 1e3:.1f} kohm")
        print(f"clock {kind}: fitted {wire_cap:.4e} pF/um and {wire_res:.4e} kohm/um per estimated micron, "
              f"total cap {cap.sum():.2f} pF, fitted {wire_cap * length.sum():.2f} pF, "
              f"total res fitted {(wire_res * wire + vias).sum() / 1e3:.1f} kohm")

    routed_layers = LAYERS[1:]
    guide = {layer: read_estimate(f"{arguments.global_route}.{layer}") for layer in LAYERS}
    names = [name for name, route in routes.items() if route[0] == "CLOCK" and name in extracted
             and sum(guide[layer].get(name, 0.0) for layer in LAYERS) > 0.0]
    guide_lengths = numpy.array([[guide[layer].get(name, 0.0) for layer in routed_layers] for name in names])
    cap = numpy.array([extracted[name][0] for name in names])
    res = numpy.array([extracted[name][1] for name in names])
    cuts = numpy.array([[routes[name][2][cut] for cut in CUTS] for name in names])
    guide_cap, *unused = numpy.linalg.lstsq(guide_lengths, cap, rcond=None)
    guide_res, *unused = numpy.linalg.lstsq(guide_lengths, res - cuts @ cut_res, rcond=None)
    if (guide_cap <= 0).any() or (guide_res <= 0).any():
        fail("the clock global-route fit gives a non-positive capacitance or resistance per micron")
    print(f"clock global route: {len(names)} nets")
    print(f"{'layer':8} {'guide_um':>12} {'cap_pF_um':>11} {'res_kohm_um':>12}")
    for position, layer in enumerate(routed_layers):
        print(f"{layer:8} {guide_lengths[:, position].sum():12.0f} {guide_cap[position]:11.4e} {guide_res[position] / 1e3:12.4e}")
    fitted = guide_lengths @ guide_cap
    print(f"clock global route: total cap {cap.sum():.2f} pF, fitted {fitted.sum():.2f} pF "
          f"({100 * (fitted.sum() / cap.sum() - 1):+.2f}%)")
    result["layer_cap"] = guide_cap
    result["layer_res"] = guide_res
    return result


if __name__ == "__main__":
    main()
