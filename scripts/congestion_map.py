#!/usr/bin/env python3
import re
import subprocess
import sys

if len(sys.argv) < 5:
    sys.exit("usage: congestion_map.py DEF SRAM_LEF PNG CONGESTION_REPORT...")
def_path, lef_path, png_path = sys.argv[1:4]
reports = sys.argv[4:]

# macro size
sizes = {}
macro = None
for line in open(lef_path):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["SIZE"] and macro:
        sizes[macro] = (float(words[1]), float(words[3]))

# die and macros
units = 1000.0
die = None
macros = []
section = None
for line in open(def_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
        die = numbers[:4]
    elif words[0] == "COMPONENTS":
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
        match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
        x, y = float(match.group(1)) / units, float(match.group(2)) / units
        width, height = sizes[words[2]]
        if match.group(3) in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))

scale = 0.15
width = int(round(die[2] * scale))
height = int(round(die[3] * scale))

def box(x1, y1, x2, y2, grow=0.0):
    return "rectangle %d,%d %d,%d" % (x1 * scale - grow, height - y2 * scale - grow, x2 * scale + grow, height - y1 * scale + grow)

panels = []
for index, report in enumerate(reports):
    # overflowing gcells
    gcells = []
    capacity = usage = 0
    for line in open(report):
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
        match = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", line)
        if match:
            gcells.append([float(value) for value in match.groups()] + [usage - capacity])

    # sum by 100 um square
    squares = {}
    for x1, y1, x2, y2, over in gcells:
        key = (int(x1 // 100), int(y1 // 100))
        squares[key] = squares.get(key, 0) + over
    print("%s: %d tracks on %d gcell edges" % (report, sum(squares.values()), len(gcells)))
    for (column, row), over in sorted(squares.items(), key=lambda item: -item[1])[:8]:
        print("  x %4d to %4d um, y %4d to %4d um: %4d tracks" % (column * 100, column * 100 + 100, row * 100, row * 100 + 100, over))

    # panel, north up
    panel = "%s.%d.png" % (png_path, index)
    command = ["convert", "-size", "%dx%d" % (width, height), "xc:white", "-stroke", "black", "-fill", "#b8c4d8"]
    for rect in macros:
        command += ["-draw", box(*rect)]
    command += ["-stroke", "none"]
    for x1, y1, x2, y2, over in gcells:
        command += ["-fill", "#ff8000" if over < 4 else "#d00000", "-draw", box(x1, y1, x2, y2, 2.0)]
    command += ["-fill", "none", "-stroke", "black", "-draw", "rectangle 0,0 %d,%d" % (width - 1, height - 1), panel]
    subprocess.run(command, check=True)
    panels.append(panel)

subprocess.run(["convert"] + panels + ["-bordercolor", "white", "-border", "4", "+append", png_path], check=True)
subprocess.run(["rm", "-f"] + panels, check=True)
