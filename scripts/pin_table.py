#!/usr/bin/env python3
import argparse
import csv
import re

EDGE_ORDER = ("west", "south", "east", "north", "core")


def read_def_pins(path):
    """Die box and pins of a DEF, with each pin's shapes in absolute database units."""
    die = None
    units = None
    pins = []
    entry = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "PINS":
                entry = {}
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif entry is not None:
                if words[0] == "-":
                    entry = {"name": words[1], "shapes": [], "direction": None, "use": "SIGNAL", "pending": []}
                    pins.append(entry)
                for key, value in re.findall(r"\+ (DIRECTION|USE) (\S+)", line):
                    entry["direction" if key == "DIRECTION" else "use"] = value
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    entry["pending"].append((layer.group(1), *[int(layer.group(i)) for i in range(2, 6)]))
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                    if orient != "N":
                        raise SystemExit("pin %s has orientation %s, which this script does not turn" % (entry["name"], orient))
                    for name, x0, y0, x1, y1 in entry["pending"]:
                        entry["shapes"].append((name, x + x0, y + y0, x + x1, y + y1))
                    entry["pending"] = []
    if die is None or units is None:
        raise SystemExit("%s has no DIEAREA or UNITS" % path)
    for pin in pins:
        if not pin["shapes"]:
            raise SystemExit("pin %s has no placed shape" % pin["name"])
        del pin["pending"]
    return die, units, pins


def edge_of(die, shapes):
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "core"


def pin_rows(die, units, pins):
    """One row a pin, west pins from north to south, south pins from west to east, supply pins last."""
    rows = []
    for pin in pins:
        shapes = pin["shapes"]
        x0 = min(shape[1] for shape in shapes)
        y0 = min(shape[2] for shape in shapes)
        x1 = max(shape[3] for shape in shapes)
        y1 = max(shape[4] for shape in shapes)
        rows.append({
            "name": pin["name"],
            "direction": pin["direction"].lower(),
            "use": pin["use"].lower(),
            "edge": edge_of(die, shapes),
            "layer": " ".join(sorted({shape[0] for shape in shapes})),
            "shapes": len(shapes),
            "x": (x0 + x1) / 2 / units,
            "y": (y0 + y1) / 2 / units,
        })
    along = {"west": lambda row: -row["y"], "east": lambda row: -row["y"],
             "south": lambda row: row["x"], "north": lambda row: row["x"], "core": lambda row: row["x"]}
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), along[row["edge"]](row), row["name"]))
    count = {}
    for row in rows:
        count[row["edge"]] = count.get(row["edge"], 0) + 1
        row["order"] = count[row["edge"]]
    return rows


COLUMNS = ("name", "direction", "use", "edge", "order", "layer", "shapes", "x", "y")
HEADINGS = ("Pin", "Direction", "Use", "Edge", "Order", "Layer", "Shapes", "Center x (um)", "Center y (um)")


def cells(row):
    return [row["name"], row["direction"], row["use"], row["edge"], str(row["order"]), row["layer"],
            str(row["shapes"]), "%.3f" % row["x"], "%.3f" % row["y"]]


def write_csv(path, rows):
    with open(path, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow(cells(row))


def write_rst(path, rows, design, die, units):
    table = [list(HEADINGS)] + [cells(row) for row in rows]
    widths = [max(len(line[i]) for line in table) for i in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    title = "%s pins" % design
    with open(path, "w") as target:
        target.write("%s\n%s\n\n" % (title, "=" * len(title)))
        target.write("The outline is %.3f um by %.3f um with its origin at the lower left corner. West pins are\n"
                     "listed from north to south and south pins from west to east. Each center is that of the\n"
                     "pin's shapes, which for a supply pin are its straps over the core.\n\n"
                     % ((die[2] - die[0]) / units, (die[3] - die[1]) / units))
        target.write(rule + "\n")
        target.write("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip() + "\n")
        target.write(rule + "\n")
        for line in table[1:]:
            target.write("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
        target.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description="pin table of a placed block from its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    die, units, pins = read_def_pins(arguments.def_file)
    rows = pin_rows(die, units, pins)
    write_csv(arguments.csv, rows)
    write_rst(arguments.rst, rows, arguments.design, die, units)
    edges = {}
    for row in rows:
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    print("pin table: %d pins, %s" % (len(rows), ", ".join("%d %s" % (edges[edge], edge) for edge in EDGE_ORDER if edge in edges)))


if __name__ == "__main__":
    main()
