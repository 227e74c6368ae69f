#!/usr/bin/env python3
"""usage: wire_rc.py ROUTED.def CORNER.spef"""
import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def read_def(path):
    lengths = {}
    vias = {}
    clock = set()
    units = 1000.0
    name = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if line.startswith("    - "):
                name = words[1].replace("\\", "")
                lengths[name] = defaultdict(float)
                vias[name] = defaultdict(int)
            if name is None:
                continue
            if "USE CLOCK" in line:
                clock.add(name)
            for key in ("ROUTED", "NEW"):
                if key in words:
                    at = words.index(key)
                    layer = words[at + 1]
                    rest = " ".join(words[at + 2:])
                    points = point.findall(rest)
                    x, y = None, None
                    for px, py in points:
                        nx = x if px == "*" else float(px)
                        ny = y if py == "*" else float(py)
                        if x is not None:
                            lengths[name][layer] += (abs(nx - x) + abs(ny - y)) / units
                        x, y = nx, ny
                    tail = rest.split(")")[-1].split()
                    if tail and tail[0].startswith("Via"):
                        vias[name]["Via" + tail[0][3]] += 1
    return lengths, vias, clock


def read_spef(path):
    names = {}
    totals = {}
    resistance = defaultdict(float)
    scale = 1.0
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                totals[net] = float(words[2]) * scale
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                else:
                    section = None
            elif section == "res" and line.strip():
                resistance[net] += float(line.split()[3])
    return totals, resistance


def fit(rows, targets, columns):
    matrix = numpy.array(rows)
    solution, *_ = numpy.linalg.lstsq(matrix, numpy.array(targets), rcond=None)
    predicted = matrix @ solution
    error = numpy.sum(numpy.abs(predicted - targets)) / numpy.sum(targets)
    return dict(zip(columns, solution)), error


def main():
    lengths, vias, clock = read_def(sys.argv[1])
    capacitance, resistance = read_spef(sys.argv[2])

    for label, keep in (("signal", lambda n: n not in clock), ("clock", lambda n: n in clock)):
        nets = [n for n in lengths if keep(n) and n in capacitance and sum(lengths[n].values()) > 0]
        wire = {layer: sum(lengths[n][layer] for n in nets) for layer in LAYERS}
        cuts = {cut: sum(vias[n][cut] for n in nets) for cut in CUTS}
        print(f"{label} nets {len(nets)}, wire " + " ".join(f"{layer} {wire[layer] / 1000:.1f} mm" for layer in LAYERS)
              + ", vias " + " ".join(f"{cut} {cuts[cut]}" for cut in CUTS))

        # capacitance per micron of each layer, with a share for each via (its landing pads)
        columns = LAYERS + ["via"]
        rows = [[lengths[n][layer] for layer in LAYERS] + [sum(vias[n].values())] for n in nets]
        values, error = fit(rows, [capacitance[n] for n in nets], columns)
        print(f"{label} capacitance, mean error {100 * error:.1f}%: "
              + " ".join(f"{key} {1e6 * value:.2f} aF/um" if key != "via" else f"via {1e3 * value:.3f} fF"
                         for key, value in values.items()))

        # resistance per micron of each layer and of one cut of each via layer
        columns = LAYERS + CUTS
        rows = [[lengths[n][layer] for layer in LAYERS] + [vias[n][cut] for cut in CUTS] for n in nets]
        values, error = fit(rows, [resistance[n] for n in nets], columns)
        print(f"{label} resistance, mean error {100 * error:.1f}%: "
              + " ".join(f"{key} {value:.3f} ohm/um" if key in LAYERS else f"{key} {value:.1f} ohm"
                         for key, value in values.items()))
        total_wire = sum(wire.values())
        total_c = sum(capacitance[n] for n in nets)
        total_r = sum(resistance[n] for n in nets)
        print(f"{label} totals: {total_wire / 1000:.1f} mm, {total_c:.1f} pF ({1e6 * total_c / total_wire:.1f} aF/um), "
              f"{total_r / 1000:.1f} kohm ({total_r / total_wire:.3f} ohm/um, vias included)")


if __name__ == "__main__":
    main()
