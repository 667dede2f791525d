#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of the flow's estimates, fitted net by net to the routed extraction.

Reads a folder written by scripts/wire_rc_nets.tcl and the extraction of the same netlist, prints the fits and the
per-net error of the folder's two estimates, and with --write writes the fitted figures for flow/rc_calibration.tcl.
"""
import argparse
import collections
import os
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FITTED = ["M2", "M3", "M4", "M5", "M6"]

Net = collections.namedtuple("Net", "capacitance resistance delays")


def fail(message):
    sys.exit(f"wire_rc_fit: {message}")


def read_kit():
    """The platform's figures from its setRC.tcl: kohm and fF per um, kohm per via."""
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/setRC.tcl")
    layers = {}
    vias = {}
    signal = None
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in text.splitlines():
        if match := re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line):
            layers[match[1]] = (float(match[2]), float(match[3]))
        elif match := re.match(r"set_layer_rc -via (V\d) -resistance (\S+)", line):
            vias[match[1]] = float(match[2])
        elif match := re.match(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", line):
            signal = (float(match[1]), float(match[2]))
    if any(layer not in layers for layer in LAYERS) or "V1" not in vias or signal is None:
        fail(f"{path}: not the figures expected")
    return layers, vias["V1"], signal


def unescape(name):
    return name.replace("\\", "")


def net_delays(driver, sinks, edges, caps, couplings):
    """Elmore delay of the wire alone (no pin loads) from the driver to each sink, coupling taken to ground."""
    neighbours = collections.defaultdict(list)
    for one, two, value in edges:
        neighbours[one].append((two, value))
        neighbours[two].append((one, value))
    if driver not in neighbours:
        return {}
    # a coupling capacitor names this net's node first or second
    for one, two, value in couplings:
        caps[one if one in neighbours else two] += value
    order = [driver]
    parent = {driver: (None, 0.0)}
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        delay[node] = delay[up] + value * downstream[node]
    return {sink: delay[sink] for sink in sinks if sink in delay}


def read_spef(path, delays=True):
    """Total capacitance (fF), total resistance (kohm) and, with delays, sink Elmore delays (ps) of every net."""
    scale_c = scale_r = None
    names = {}
    nets = {}
    section = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale_c = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2]]
            elif key == "*R_UNIT":
                scale_r = float(fields[1]) * {"OHM": 0.001, "KOHM": 1.0}[fields[2]]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if scale_c is None or scale_r is None:
                    fail(f"{path}:{number}: no units ahead of the first net")
                net = unescape(names.get(fields[1], fields[1]))
                total = float(fields[2]) * scale_c
                driver = None
                sinks = []
                edges = []
                caps = collections.defaultdict(float)
                couplings = []
                section = "net"
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                resistance = sum(value for _, _, value in edges)
                elmore = net_delays(driver, sinks, edges, caps, couplings) if driver and delays else {}
                nets[net] = Net(total, resistance, elmore)
                section = None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "conn" and key in ("*I", "*P"):
                if (key == "*I" and fields[2] == "O") or (key == "*P" and fields[2] == "I"):
                    driver = fields[1]
                elif fields[2] in ("I", "O"):
                    sinks.append(fields[1])
            elif section == "cap" and len(fields) == 3:
                if delays:
                    caps[fields[1]] += float(fields[2]) * scale_c
            elif section == "cap" and len(fields) == 4:
                if delays:
                    couplings.append((fields[1], fields[2], float(fields[3]) * scale_c))
            elif section == "res" and len(fields) == 4:
                edges.append((fields[1], fields[2], float(fields[3]) * scale_r))
            elif section in ("conn", "cap", "res") or section == "net":
                fail(f"{path}:{number}: unparsed line")
    if section not in (None, "map"):
        fail(f"{path}: ends inside a net")
    if not nets:
        fail(f"{path}: no nets")
    for net, figures in nets.items():
        delays_by_pin = {unescape(pin_name(pin, names)): value for pin, value in figures.delays.items()}
        nets[net] = Net(figures.capacitance, figures.resistance, delays_by_pin)
    return nets


def pin_name(pin, names):
    head, _, tail = pin.rpartition(":")
    return f"{names.get(head, head)}:{tail}" if head else names.get(pin, pin)


def read_lengths(path):
    """Per-layer length (um) and via count of every net from report_wire_length -verbose."""
    lengths = {}
    with open(path) as lines:
        header = lines.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            fail(f"{path}: not a report_wire_length -verbose file")
        columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_wl") and name != "total_wl"}
        for number, line in enumerate(lines, 2):
            fields = line.split()
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line")
            lengths[unescape(fields[1])] = ([float(fields[columns[layer]]) for layer in LAYERS], int(fields[4]))
    if not lengths:
        fail(f"{path}: no nets")
    return lengths


def read_names(path):
    with open(path) as lines:
        return {unescape(line.strip()) for line in lines if line.strip()}


def weighted_fit(columns, target, lengths):
    """Least squares with each net weighted by the inverse of its length, since a net's error grows with it."""
    weight = numpy.sqrt(1.0 / numpy.maximum(lengths, 1.0))
    solution, *_ = numpy.linalg.lstsq(columns * weight[:, None], target * weight, rcond=None)
    return solution


def ratio_line(label, numerator, denominator):
    return f"  {label:<34}" + " ".join(f"{value / base:6.3f}" for value, base in zip(numerator, denominator))


def error_figures(label, estimate, extracted, nets):
    """Per-net capacitance and resistance error and the sinks' Elmore delay error of one estimate."""
    est_c = numpy.array([estimate[net].capacitance for net in nets])
    ext_c = numpy.array([extracted[net].capacitance for net in nets])
    est_r = numpy.array([estimate[net].resistance for net in nets])
    ext_r = numpy.array([extracted[net].resistance for net in nets])
    long_nets = est_c > 5.0
    print(f"{label}: {len(nets)} signal nets")
    print(f"  capacitance, extracted over estimate: total {ext_c.sum() / est_c.sum():.3f}, "
          f"nets over 5 fF {ext_c[long_nets].sum() / est_c[long_nets].sum():.3f}")
    print(f"  resistance, extracted over estimate: total {ext_r.sum() / est_r.sum():.3f}, "
          f"nets over 5 fF {ext_r[long_nets].sum() / est_r[long_nets].sum():.3f}")
    pairs = [(value, estimate[net].delays[sink]) for net in nets
             for sink, value in extracted[net].delays.items() if sink in estimate[net].delays]
    if not pairs:
        fail(f"{label}: no sink is in both parasitics")
    delays = numpy.array(pairs)
    print("  sink wire delay (Elmore, no pin loads), extracted over estimate, by estimated delay:")
    for low, high in ((0, 1), (1, 3), (3, 10), (10, 30), (30, 1e9)):
        chosen = (delays[:, 1] >= low) & (delays[:, 1] < high)
        if chosen.any():
            print(f"    {low:>2} to {high if high < 1e9 else 'over'} ps: {chosen.sum():6d} sinks, "
                  f"{delays[chosen, 0].sum() / delays[chosen, 1].sum():.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of scripts/wire_rc_nets.tcl")
    parser.add_argument("extraction", help="SPEF of the routed extraction")
    parser.add_argument("--min-length", type=float, default=20.0,
                        help="shortest estimated wire (um) of the nets in the fit")
    parser.add_argument("--delays", help="folder of scripts/wire_rc_nets.tcl's delay stage: resistance from the "
                        "sinks' Elmore delays in place of the nets' totals")
    parser.add_argument("--estimates", help="folder of the estimates to compare, if not the first folder")
    parser.add_argument("--min-delay", type=float, default=1.0,
                        help="smallest estimated sink delay (ps) in the fit of --delays")
    parser.add_argument("--write", help="calibration file to write")
    arguments = parser.parse_args()
    folder = arguments.folder
    kit, kit_via, kit_signal = read_kit()

    extracted = read_spef(arguments.extraction)
    clock = read_names(f"{folder}/clock_nets.txt")
    routed = read_lengths(f"{folder}/route_lengths.csv")
    unit = {layer: read_spef(f"{folder}/grt_unit_{layer}.spef", delays=False) for layer in LAYERS + ["via"]}
    unit_placement = read_spef(f"{folder}/place_unit_wire.spef", delays=False)
    unit_placement_via = read_spef(f"{folder}/place_unit_via.spef", delays=False)
    nets = [net for net in extracted if net not in clock and net in routed and net in unit_placement
            and all(net in unit[layer] for layer in LAYERS + ["via"])]
    if len(nets) < 1000:
        fail(f"only {len(nets)} signal nets in every file")

    # per-layer lengths and vias as each estimate and the detailed route see them
    estimate_c = numpy.array([[unit[layer][net].capacitance for layer in LAYERS] for net in nets])
    estimate_r = numpy.array([[unit[layer][net].resistance for layer in LAYERS] for net in nets])
    estimate_via_r = numpy.array([unit["via"][net].resistance for net in nets])
    route_length = numpy.array([routed[net][0] for net in nets])
    route_vias = numpy.array([routed[net][1] for net in nets])
    steiner_c = numpy.array([unit_placement[net].capacitance for net in nets])
    steiner_r = numpy.array([unit_placement[net].resistance for net in nets])
    steiner_via_r = numpy.array([unit_placement_via[net].resistance for net in nets])
    target_c = numpy.array([extracted[net].capacitance for net in nets])
    target_r = numpy.array([extracted[net].resistance for net in nets])
    fitted = [LAYERS.index(layer) for layer in FITTED]
    kit_c = [kit[layer][1] for layer in FITTED]
    kit_r = [kit[layer][0] for layer in FITTED]

    print(f"signal nets {len(nets)}, clock nets left out {len(clock)}")
    print("length (um)            " + " ".join(f"{layer:>8}" for layer in LAYERS))
    print("  global-route estimate " + " ".join(f"{value:8.0f}" for value in estimate_c.sum(0)))
    print("  detailed route        " + " ".join(f"{value:8.0f}" for value in route_length.sum(0)))
    print(f"  placement estimate (Steiner) {steiner_c.sum():.0f}")
    print(f"vias: {estimate_via_r.sum():.0f} kohm in the global-route estimate, {route_vias.sum()} in the detailed route")

    # extraction per routed micron: the wires' own figures
    total = route_length.sum(1)
    chosen = total >= arguments.min_length
    routed_c = weighted_fit(route_length[chosen][:, fitted], target_c[chosen], total[chosen])
    routed_r = weighted_fit(numpy.c_[route_length[chosen][:, fitted], route_vias[chosen]], target_r[chosen],
                            total[chosen])
    print(f"extraction per routed um, nets of {arguments.min_length:g} um or more, over the kit:")
    print("                                    " + " ".join(f"{layer:>6}" for layer in FITTED) + "    via")
    print(ratio_line("capacitance", routed_c, kit_c))
    print(ratio_line("resistance", routed_r, kit_r + [kit_via]))

    # extraction per estimated micron: the calibration of the global-route estimate
    # the vias keep the kit's figures, because the extraction reads them from the database that set_layer_rc writes
    total = estimate_c[:, fitted].sum(1)
    chosen = total >= arguments.min_length
    layer_c = weighted_fit(estimate_c[chosen][:, fitted], target_c[chosen], total[chosen])
    layer_r = weighted_fit(estimate_r[chosen][:, fitted], target_r[chosen] - estimate_via_r[chosen], total[chosen])
    print(f"extraction per estimated um, {chosen.sum()} nets of {arguments.min_length:g} um or more, over the kit:")
    print(ratio_line("capacitance", layer_c, kit_c))
    print(ratio_line("resistance (kit vias)", layer_r, kit_r))

    # resistance per layer from the sinks' Elmore delays under the calibrated capacitance, for comparison: on the
    # partition it overshoots the extracted timing (runs/wire_rc_calibration.rst), so --write keeps the totals' fit
    if arguments.delays:
        parts = {layer: read_spef(f"{arguments.delays}/grt_delay_{layer}.spef") for layer in FITTED + ["via"]}
        rows = []
        for net in nets:
            for sink, value in extracted[net].delays.items():
                if all(sink in parts[layer][net].delays for layer in FITTED + ["via"]):
                    rows.append([value] + [parts[layer][net].delays[sink] for layer in FITTED + ["via"]])
        if len(rows) < 1000:
            fail(f"only {len(rows)} sinks in every delay file")
        rows = numpy.array(rows)
        kit_delay = rows[:, 1:-1] @ numpy.array(kit_r) + rows[:, -1]
        chosen = kit_delay >= arguments.min_delay
        delay_r = weighted_fit(rows[chosen, 1:-1], rows[chosen, 0] - rows[chosen, -1], kit_delay[chosen])
        print(f"extraction per estimated um from {chosen.sum()} sinks' delays of {arguments.min_delay:g} ps or more:")
        print(ratio_line("resistance (kit vias)", delay_r, kit_r))

    # extraction per Steiner micron: the calibration of the placement estimate
    chosen = steiner_c >= arguments.min_length
    signal_c = weighted_fit(steiner_c[chosen][:, None], target_c[chosen], steiner_c[chosen])[0]
    signal_r = weighted_fit(steiner_r[chosen][:, None], target_r[chosen] - steiner_via_r[chosen], steiner_r[chosen])[0]
    print(f"extraction per Steiner um, {chosen.sum()} nets: capacitance {signal_c / kit_signal[1]:.3f}, "
          f"resistance {signal_r / kit_signal[0]:.3f} of the kit's signal figures")

    # the estimates that the folder holds, against the extraction
    for name, label in (("grt_estimate", "global-route estimate"), ("place_estimate", "placement estimate")):
        estimate = read_spef(f"{arguments.estimates or folder}/{name}.spef")
        error_figures(label, estimate, extracted, [net for net in nets if net in estimate])

    if arguments.write:
        with open(arguments.write, "w") as out:
            out.write("# generated by scripts/wire_rc_fit.py from scripts/wire_rc_nets.tcl's figures of the partition's\n")
            out.write("# global route and its routed extraction (runs/wire_rc_calibration.rst); do not edit by hand\n")
            for layer, resistance, capacitance in zip(FITTED, layer_r, layer_c):
                out.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
            out.write(f"set_wire_rc -signal -resistance {signal_r:.5E} -capacitance {signal_c:.5E}\n")
        print(f"wrote {arguments.write}")


if __name__ == "__main__":
    main()
