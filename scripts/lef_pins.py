#!/usr/bin/env python3
"""Check that a block's LEF abstract keeps every pin of a reference abstract and adds only the pins it may add.

Every pin of the reference must stand in the candidate with the same direction, use, layers and shapes, the west
pins must keep their north-to-south order (that of the frozen pin file), and the header (size, class, origin) must
be equal. Pins that the reference lacks must match one of the given name patterns, stand on the given edge and use
the layers of the reference's pins on that edge. The obstructions must be equal on every layer, but for the openings
around the new pins on their own layers. The antenna figures of kept pins follow the wiring inside and are listed
only. Exit 0 when all holds, 1 otherwise or when a file cannot be read.
"""
import argparse
import fnmatch
import re
import sys

import klayout.db as db

EDGES = ("west", "south", "east", "north")


def parse(path):
    """Header lines, pins (geometry lines, antenna lines, shapes) and obstruction rectangles by layer."""
    header, pins, obstructions = [], {}, {}
    current = None
    in_obs = False
    layer = None
    with open(path) as lef:
        for line in lef:
            text = line.rstrip("\n")
            if text.startswith("# generated-by"):
                continue
            start = re.match(r"^\s*PIN\s+(\S+)", text)
            if start and current is None and not in_obs:
                current = start.group(1)
                pins[current] = {"geometry": [text], "antenna": [], "shapes": []}
                continue
            if current is not None:
                if re.match(rf"^\s*END\s+{re.escape(current)}\s*$", text):
                    pins[current]["geometry"].append(text)
                    current = None
                    continue
                if text.strip().startswith("ANTENNA"):
                    pins[current]["antenna"].append(text.strip())
                    continue
                pins[current]["geometry"].append(text)
                found = re.match(r"^\s*LAYER\s+(\S+)", text)
                if found:
                    layer = found.group(1)
                found = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text)
                if found:
                    pins[current]["shapes"].append((layer, *[round(float(v) * 1000) for v in found.groups()]))
                continue
            if re.match(r"^\s*OBS\s*$", text):
                in_obs = True
                continue
            if in_obs:
                if re.match(r"^\s*END\s*$", text):
                    in_obs = False
                    continue
                found = re.match(r"^\s*LAYER\s+(\S+)", text)
                if found:
                    layer = found.group(1)
                    obstructions.setdefault(layer, [])
                    continue
                found = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text)
                if found:
                    obstructions[layer].append(tuple(round(float(v) * 1000) for v in found.groups()))
                    continue
                raise ValueError(f"{path}: cannot read the obstruction line {text!r}")
            header.append(text)
    if current is not None:
        raise ValueError(f"{path}: pin {current} has no END")
    size = next((line for line in header if line.strip().startswith("SIZE")), None)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    width, height = (round(float(v) * 1000) for v in re.findall(r"[\d.]+", size)[:2])
    return header, pins, obstructions, (width, height)


def edge_of(shapes, die):
    """The die edge that a pin's shapes touch, or 'core'."""
    width, height = die
    if min(shape[1] for shape in shapes) <= 0:
        return "west"
    if min(shape[2] for shape in shapes) <= 0:
        return "south"
    if max(shape[3] for shape in shapes) >= width:
        return "east"
    if max(shape[4] for shape in shapes) >= height:
        return "north"
    return "core"


def region(rects):
    found = db.Region()
    for x1, y1, x2, y2 in rects:
        found.insert(db.Box(x1, y1, x2, y2))
    found.merge()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--west-pins", required=True, help="the frozen west pin order, north to south")
    parser.add_argument("--new", nargs="+", required=True, help="name patterns of the pins that may be added")
    parser.add_argument("--edge", choices=EDGES, required=True, help="the edge of the added pins")
    parser.add_argument("--margin", type=float, default=1.0,
                        help="um around an added pin within which its obstruction opening must lie")
    args = parser.parse_args()
    try:
        ref_header, ref_pins, ref_obs, die = parse(args.reference)
        new_header, new_pins, new_obs, new_die = parse(args.candidate)
        with open(args.west_pins) as source:
            frozen = [line.strip() for line in source if line.strip() and not line.strip().startswith("#")]
    except (OSError, ValueError) as error:
        print(f"lef: {error}")
        return 1
    faults = []

    # header and outline
    if ref_header != new_header:
        faults.append("the header differs (size, class, origin or units)")

    # kept pins
    antenna = 0
    for name, pin in ref_pins.items():
        if name not in new_pins:
            faults.append(f"pin {name} is missing")
        elif pin["geometry"] != new_pins[name]["geometry"]:
            faults.append(f"pin {name} differs in direction, use, layer or shape")
        elif pin["antenna"] != new_pins[name]["antenna"]:
            antenna += 1

    # west order, in the reference, the candidate and the pin file
    def west_order(pins):
        west = [(max(s[4] for s in pin["shapes"]), name) for name, pin in pins.items()
                if pin["shapes"] and edge_of(pin["shapes"], die) == "west"]
        return [name for _, name in sorted(west, reverse=True)]
    if west_order(ref_pins) != frozen:
        faults.append(f"the reference's west pins are not in the order of {args.west_pins}")
    if west_order(new_pins) != frozen:
        faults.append(f"the west pins are not in the order of {args.west_pins}")

    # added pins
    added = [name for name in new_pins if name not in ref_pins]
    edge_layers = {s[0] for pin in ref_pins.values() if pin["shapes"] and edge_of(pin["shapes"], die) == args.edge
                   for s in pin["shapes"]}
    for name in added:
        shapes = new_pins[name]["shapes"]
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.new):
            faults.append(f"pin {name} is new and matches none of {' '.join(args.new)}")
        elif not shapes or edge_of(shapes, die) != args.edge:
            faults.append(f"new pin {name} is not on the {args.edge} edge")
        elif {s[0] for s in shapes} - edge_layers:
            faults.append(f"new pin {name} on {' '.join(sorted({s[0] for s in shapes}))}, "
                          f"the {args.edge} pins on {' '.join(sorted(edge_layers))}")
    for pattern in args.new:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in added):
            faults.append(f"no new pin matches {pattern}")

    # obstructions: equal, but for openings around the added pins on their layers
    margin = round(args.margin * 1000)
    for layer in sorted(set(ref_obs) | set(new_obs)):
        before, after = region(ref_obs.get(layer, [])), region(new_obs.get(layer, []))
        grown = (after - before).area()
        opened = before - after
        allowed = region([(s[1] - margin, s[2] - margin, s[3] + margin, s[4] + margin)
                          for name in added for s in new_pins[name]["shapes"] if s[0] == layer])
        stray = opened - allowed
        if grown or not stray.is_empty():
            faults.append(f"obstructions on {layer} differ: {grown / 1e6:.3f} um2 added, "
                          f"{stray.area() / 1e6:.3f} um2 opened away from the new pins")

    for fault in faults:
        print(f"fail: {fault}")
    print(f"lef: {len(ref_pins)} pins of the reference, {len(added)} added, "
          f"antenna figures differ on {antenna} kept pins")
    if faults:
        print(f"LEF PINS FAIL: {len(faults)} faults")
        return 1
    print("LEF PINS PASS: header, kept pins, west order and obstructions as the reference's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
