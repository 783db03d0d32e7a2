#!/usr/bin/env python3
"""Per-layer wire RC fitted to an extracted layout

usage: layer_rc_fit.py DEF SPEF [STEP]
"""
# One signal net in STEP is sampled. Capacitance is fitted to the length on each layer, and
# resistance to the length on each layer plus the via count, by least squares.
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def def_wires(path, wanted):
    """length per layer (um) and via count of each wanted net"""
    wires = {}
    units = None
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                if re.match(r"NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                if name not in wanted:
                    name = None
                else:
                    wires[name] = [dict.fromkeys(LAYERS, 0.0), 0]
                continue
            if name is None:
                continue
            match = re.match(r"(?:\+ ROUTED|NEW) (\S+)(.*)", stripped)
            if not match:
                continue
            layer, rest = match.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            tail = re.sub(r"\([^)]*\)", " ", rest).split()
            vias = [token for token in tail if token not in (";",) and not token.startswith("RECT")
                    and not re.match(r"^-?\d+$", token)]
            previous = None
            for x, y in points:
                if previous is not None:
                    px, py = previous
                    x = px if x == "*" else x
                    y = py if y == "*" else y
                    length = (abs(int(x) - int(px)) + abs(int(y) - int(py))) / units
                    if layer in wires[name][0]:
                        wires[name][0][layer] += length
                previous = (x, y)
            wires[name][1] += len(vias)
    if units is None or not in_nets:
        fail(f"{path}: no UNITS or NETS section")
    return wires


def spef_nets(path, step):
    """total capacitance (fF) and resistance (ohm) of one D_NET in step"""
    names = {}
    nets = {}
    c_scale = None
    r_scale = None
    section = None
    current = None
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif section == "map" and line.startswith("*"):
                index, name = line.split()[:2]
                names[index] = name
            elif line.startswith("*D_NET"):
                section = "net"
                index, total = line.split()[1:3]
                count += 1
                current = None
                if count % step == 0:
                    current = names.get(index, index)
                    nets[current] = [float(total) * c_scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[current][1] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None or not nets:
        fail(f"{path}: no units or no nets read")
    return nets


def main():
    if len(sys.argv) < 3:
        fail("usage: layer_rc_fit.py DEF SPEF [STEP]")
    step = int(sys.argv[3]) if len(sys.argv) > 3 else 10
    extracted = spef_nets(sys.argv[2], step)
    wires = def_wires(sys.argv[1], set(extracted))
    rows = [(wires[name], extracted[name]) for name in extracted if name in wires]
    rows = [(w, e) for w, e in rows if sum(w[0].values()) > 1.0]
    if len(rows) < 100:
        fail(f"only {len(rows)} nets matched between the DEF and the SPEF")
    lengths = numpy.array([[w[0][layer] for layer in LAYERS] for w, _ in rows])
    vias = numpy.array([[w[1]] for w, _ in rows])
    capacitance = numpy.array([e[0] for _, e in rows])
    resistance = numpy.array([e[1] for _, e in rows])
    c_fit = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(numpy.hstack([lengths, vias]), resistance, rcond=None)[0]
    c_error = numpy.abs(lengths @ c_fit - capacitance).sum() / capacitance.sum()
    r_error = numpy.abs(numpy.hstack([lengths, vias]) @ r_fit - resistance).sum() / resistance.sum()
    print(f"nets fitted {len(rows)} (one in {step}), wire {lengths.sum():.0f} um")
    print("layer  length_um  c_fF_per_um  r_kohm_per_um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:5}  {lengths[:, index].sum():9.0f}  {c_fit[index]:11.4f}  {r_fit[index] / 1000:13.5f}")
    print(f"via resistance {r_fit[-1]:.2f} ohm; mean absolute error C {100 * c_error:.1f}% R {100 * r_error:.1f}%")


if __name__ == "__main__":
    main()
