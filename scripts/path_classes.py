#!/usr/bin/env python3
"""Sort the worst paths that scripts/path_classes.tcl wrote by class, unit and cause.

Each argument is the prefix of a .tsv: one line a path with its slack, start and end with their masters and
locations, the launch and capture clock arrivals, the cell and wire delay of the data path, its stages and its
largest fan-out. The class follows the timing plan of the specification; the cause is the first of
these that holds:

  clock arrival   the capture clock arrives more than CLOCK_SKEW ns before the launch clock (setup) or after it (hold)
  wire            wires take more than WIRE_SHARE of the data path, or the end lies more than FAR_UM from the start
  fan-out         a stage drives more than FANOUT loads
  logic depth     none of these: the cells themselves take the time

A table line that does not parse, or a table without paths, makes the script fail.
"""
import argparse
import collections
import re
import sys

CLOCK_SKEW = 0.15
WIRE_SHARE = 0.35
FAR_UM = 600.0
FANOUT = 20
# bits of one copy of the sequencer's issued cycle; the window-1 copy holds the bits above
ISSUE_BITS = 48


def unit_of(name):
    """The module instance that a cell or pin belongs to, down to the first unit (u_*) under generate blocks."""
    plain = name.replace("\\", "")
    parts = []
    for part in re.split(r"\.(?![^\[]*\])", plain):
        parts.append(part)
        if part.startswith("u_"):
            break
    if not parts[-1].startswith("u_"):
        return "top"
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts))


def path_class(row):
    start, end = row["startpoint"], row["endpoint"]
    start_master, end_master = row["start_master"], row["end_master"]
    if start_master.startswith("RM_"):
        return "sram_read"
    if end_master.startswith("RM_"):
        return "sram_inputs"
    if start_master == "port":
        if start.startswith("s_cur_"):
            return "current_input"
        if start.startswith("s_prv_"):
            return "previous_input"
        if start == "rst_n":
            return "reset"
        return "other_input"
    if end_master == "port":
        return "outputs"
    if end.endswith("/RESET_B"):
        return "reset"
    if "slgcp" in end_master or "lgcp" in end_master:
        return "clock_gate_enable"
    plain = start.replace("\\", "")
    match = re.match(r"u_sequencer\.first_issue\[(\d+)\]", plain)
    if match and int(match.group(1)) >= ISSUE_BITS and end.replace("\\", "").startswith("g_frame[1].u_window."):
        return "t4_window1_select"
    if "u_accumulator" in plain or "u_accumulator" in end.replace("\\", ""):
        return "accumulator"
    return "register"


def number(text):
    return None if text == "" else float(text)


def cause_of(row, check):
    launch, capture = number(row["launch"]), number(row["capture"])
    if launch is not None and capture is not None:
        skew = capture - launch
        if (check == "setup" and skew < -CLOCK_SKEW) or (check == "hold" and skew > CLOCK_SKEW):
            return "clock arrival"
    cell, wire = float(row["cell"]), float(row["wire"])
    data = cell + wire
    distance = None
    if row["start_x"] != "" and row["end_x"] != "":
        distance = abs(float(row["start_x"]) - float(row["end_x"])) + abs(float(row["start_y"]) - float(row["end_y"]))
    if (data > 0 and wire > WIRE_SHARE * data) or (distance is not None and distance > FAR_UM):
        return "wire"
    if int(row["fanout"]) > FANOUT:
        return "fan-out"
    return "logic depth"


def read_table(prefix):
    rows = []
    with open(prefix + ".tsv") as table:
        header = None
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise ValueError(f"{prefix}.tsv: cannot parse {line!r}")
            rows.append(dict(zip(header, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("prefixes", nargs="+", help="file prefixes, each named CHECK_CORNER")
    args = parser.parse_args()
    status = 0
    for prefix in args.prefixes:
        check = prefix.rsplit("/", 1)[-1].split("_")[0]
        rows = read_table(prefix)
        header = open(prefix + ".tsv").readline().lstrip("# ").strip()
        print(f"== {prefix.rsplit('/', 1)[-1]}: {len(rows)} paths ({header})")
        if not rows:
            print("fail: no paths in the table")
            status = 1
            continue
        groups = collections.OrderedDict()
        for row in rows:
            key = (path_class(row), unit_of(row["endpoint"] if row["end_master"] != "port" else row["startpoint"]),
                   cause_of(row, check))
            groups.setdefault(key, []).append((float(row["slack"]), row))
        print(f"{'class':<20} {'unit (endpoint)':<30} {'cause':<13} {'paths':>5} {'worst':>7} "
              f"{'stages':>6} {'cell':>6} {'wire':>6} {'skew':>6}  worst path")
        for key, items in sorted(groups.items(), key=lambda item: min(entry[0] for entry in item[1])):
            slack, row = min(items, key=lambda entry: entry[0])
            launch, capture = number(row["launch"]), number(row["capture"])
            skew = "" if launch is None or capture is None else f"{capture - launch:6.3f}"
            print(f"{key[0]:<20} {key[1]:<30} {key[2]:<13} {len(items):>5} {slack:7.3f} {row['stages']:>6} "
                  f"{float(row['cell']):6.3f} {float(row['wire']):6.3f} {skew:>6}  {row['startpoint']} -> {row['endpoint']}")
        print()
        try:
            classes = open(prefix + ".classes.tsv").read().splitlines()[1:]
        except OSError:
            print(f"fail: no {prefix}.classes.tsv")
            status = 1
            continue
        print(f"worst of each class ({check}):")
        for line in classes:
            fields = line.split("\t")
            if len(fields) != 4:
                print(f"fail: cannot parse {line!r}")
                status = 1
                continue
            name, slack, start, end = fields
            print(f"  {name:<20} {slack:>8}  {start} -> {end}")
        print()
        try:
            macros = open(prefix + ".macros.tsv").read().splitlines()[1:]
        except OSError:
            print(f"fail: no {prefix}.macros.tsv")
            status = 1
            continue
        print(f"each macro ({check}):             read   inputs")
        for line in macros:
            fields = line.split("\t")
            if len(fields) != 3:
                print(f"fail: cannot parse {line!r}")
                status = 1
                continue
            print(f"  {fields[0]:<50} {fields[1]:>8} {fields[2]:>8}")
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
