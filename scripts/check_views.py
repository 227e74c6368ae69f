#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import read_def_pins  # noqa: E402

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CLOSED_LAYERS = SIGNAL_LAYERS + ("TopMetal1",)
RESERVED_LAYER = "TopMetal2"
STREAM_PREFIXES = ("s_cur_", "s_prv_", "m_out_")
SOUTH_PREFIXES = ("clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out", "mbist_")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1
        return good


def bits(ports):
    """{bit name: direction} of {port: (direction, width)}."""
    result = {}
    for name, (direction, width) in ports.items():
        if width is None:
            result[name] = direction
        else:
            for index in range(width):
                result["%s[%d]" % (name, index)] = direction
    return result


def group_bits(names_directions):
    """{port: (direction, width)} of bit names, or an error text where a bus is not whole from 0."""
    ports = {}
    indices = collections.defaultdict(set)
    directions = {}
    for name, direction in names_directions.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            indices[match.group(1)].add(int(match.group(2)))
            directions.setdefault(match.group(1), set()).add(direction)
        else:
            ports[name] = (direction, None)
    for name, found in indices.items():
        if found != set(range(len(found))) or len(directions[name]) != 1:
            return None, "bus %s is not whole from bit 0 with one direction" % name
        ports[name] = (directions[name].pop(), len(found))
    return ports, None


def compare_ports(checks, label, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    detail = "%d ports" % len(found)
    if missing:
        detail += ", missing %s" % " ".join(missing[:6])
    if extra:
        detail += ", extra %s" % " ".join(extra[:6])
    if wrong:
        detail += ", differ %s" % " ".join("%s %s for %s" % (name, found[name], expected[name]) for name in wrong[:4])
    return checks.report(label, not (missing or extra or wrong), detail)


# RTL ports, from the module header of the top's own source file
def read_rtl_ports(path, top):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    header = re.search(r"\bmodule\s+%s\b.*?\(\s*(.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        raise SystemExit("no module %s in %s" % (top, path))
    ports = {}
    for declaration in header.group(1).split(","):
        words = declaration.split()
        if not words:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:(?:logic|wire)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)",
                             " ".join(words))
        if not match:
            raise SystemExit("port declaration '%s' in %s has no literal width" % (" ".join(words), path))
        direction, high, low, name = match.groups()
        width = None if high is None else int(high) - int(low) + 1
        if low not in (None, "0"):
            raise SystemExit("port %s in %s does not start at bit 0" % (name, path))
        ports[name] = (direction, width)
    return ports


# gate-level Verilog: ports and cells of one module
def read_netlist(path, top):
    ports = {}
    masters = collections.Counter()
    in_module = False
    with open(path) as source:
        for line in source:
            if not in_module:
                if re.match(r"\s*module\s+%s\b" % re.escape(top), line):
                    in_module = True
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, None if high is None else abs(int(high) - int(low)) + 1)
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
            if match and match.group(1) not in ("wire", "assign", "input", "output", "inout"):
                masters[match.group(1)] += 1
    if not in_module:
        raise SystemExit("no module %s in %s" % (top, path))
    return ports, masters


# LEF of a block, or antenna figures of a cell library
def read_lef(path):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "obs": collections.defaultdict(list),
                         "class": None}
                macros[words[1]] = macro
                section = None
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None and section is None:
                macro["class"] = words[1]
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": [], "gate": {}, "diff": {}}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "PORT":
                section = "port"
            elif key == "END":
                if section == "port":
                    section = "pin"
                elif section == "pin" and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                    section = None
                elif section == "obs":
                    section = None
                elif len(words) > 1 and words[1] == macro["name"]:
                    macro = None
            elif key == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif key == "RECT" and section in ("port", "obs"):
                rect = tuple(round(float(value) * 1000) for value in words[1:5])
                if section == "port":
                    pin["shapes"].append((layer,) + rect)
                else:
                    macro["obs"][layer].append(rect)
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                where = words[3] if len(words) > 3 and words[2] == "LAYER" else ""
                pin["gate" if key == "ANTENNAGATEAREA" else "diff"][where] = float(words[1])
    return macros


def read_sites(path):
    sites = {}
    with open(path) as source:
        text = source.read()
    for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sites[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return sites


# DEF components and the connections of the port nets
def read_def_connections(path, net_names):
    masters = {}
    connections = {}
    section = None
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                if words[1] == "NETS":
                    break
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1] if words[1] in net_names else None
                    if current is not None:
                        connections[current] = []
                    words = words[2:]
                elif words[0].startswith("+") or words[0] == ";":
                    current = None
                if current is not None:
                    tail = " ".join(words).split("+")[0]
                    connections[current].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", tail))
                    if ";" in words:
                        current = None
    return masters, connections


# Liberty: the cell's pins with direction, and the library's nominal conditions
def read_liberty(path, top):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise SystemExit("unbalanced braces in %s" % path)
            stack.pop()
        else:
            stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise SystemExit("%s holds %d libraries" % (path, len(libraries)))
    library = libraries[0]
    types = {group["name"]: group["attrs"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == top]
    if len(cells) != 1:
        raise SystemExit("%s has no cell %s" % (path, top))
    ports = {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            ports[group["name"]] = (group["attrs"].get("direction"), None)
        elif group["kind"] == "bus":
            bus_type = types.get(group["attrs"].get("bus_type"), {})
            width = int(bus_type.get("bit_width", 0))
            members = [member for member in group["groups"] if member["kind"] == "pin"]
            if members and len(members) != width:
                width = -len(members)
            ports[group["name"]] = (group["attrs"].get("direction"), width)
    conditions = {key: float(library["attrs"][key]) for key in ("nom_voltage", "nom_temperature")
                  if key in library["attrs"]}
    return ports, conditions, library["name"]


def rect_area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_lef(checks, arguments, rtl, die, units, def_pins):
    macros = read_lef(arguments.lef)
    block = macros.get(arguments.top)
    if not checks.report("lef block", block is not None and block["class"] == "BLOCK",
                         "%s, class %s" % (arguments.top, block and block["class"])):
        return None

    # outline and site
    size = tuple(round(value * 1000) for value in block["size"])
    outline = (die[2] - die[0], die[3] - die[1])
    checks.report("lef outline", size == outline and die[:2] == (0, 0),
                  "%.3f x %.3f um, DEF %.3f x %.3f um" % (size[0] / 1000, size[1] / 1000,
                                                          outline[0] / units, outline[1] / units))
    sites = read_sites(arguments.cell_lef)
    site = sites.get(arguments.site)
    checks.report("lef site", site is not None and size[0] % site[0] == 0 and size[1] % site[1] == 0,
                  "%s %s, outline %s by %s sites" % (arguments.site, site, site and size[0] / site[0],
                                                     site and size[1] / site[1]))

    # ports against the RTL
    signals = {name: pin["direction"].lower() for name, pin in block["pins"].items() if pin["use"] == "SIGNAL"}
    grouped, error = group_bits(signals)
    if error:
        checks.report("lef ports", False, error)
    else:
        compare_ports(checks, "lef ports", grouped, rtl)

    # supplies and the reserved layer
    supplies = {name: pin for name, pin in block["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {name: {shape[0] for shape in pin["shapes"]} for name, pin in supplies.items()}
    checks.report("lef supply pins",
                  sorted((pin["use"], name) for name, pin in supplies.items()) == [("GROUND", "VSS"), ("POWER", "VDD")]
                  and all(layers == {"TopMetal1"} for layers in supply_layers.values()),
                  ", ".join("%s on %s (%d straps)" % (name, " ".join(sorted(supply_layers[name])),
                                                      len(supplies[name]["shapes"])) for name in sorted(supplies)))
    reserved = sum(1 for pin in block["pins"].values() for shape in pin["shapes"] if shape[0] == RESERVED_LAYER)
    reserved += len(block["obs"].get(RESERVED_LAYER, []))
    checks.report("lef %s" % RESERVED_LAYER, reserved == 0, "%d shapes" % reserved)

    # pin shapes against the DEF
    def_shapes = {pin["name"]: sorted(pin["shapes"]) for pin in def_pins}
    lef_shapes = {name: sorted(pin["shapes"]) for name, pin in block["pins"].items()}
    moved = sorted(name for name in set(def_shapes) | set(lef_shapes) if def_shapes.get(name) != lef_shapes.get(name))
    checks.report("lef pin shapes", not moved,
                  "%d pins, %d shapes equal the DEF%s" % (len(lef_shapes), sum(len(s) for s in lef_shapes.values()),
                                                          "; differ: %s" % " ".join(moved[:8]) if moved else ""))

    # obstructions leave only the pins open
    layers = sorted(block["obs"])
    faults = []
    if tuple(sorted(layers)) != tuple(sorted(CLOSED_LAYERS)):
        faults.append("layers %s" % " ".join(layers))
    die_area = rect_area(die)
    for layer in CLOSED_LAYERS:
        rects = block["obs"].get(layer, [])
        pins = [shape[1:] for pin in block["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
        if any(overlap(rect, shape) for rect in rects for shape in pins):
            faults.append("%s covers a pin" % layer)
        if any(rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3] for rect in rects):
            faults.append("%s leaves the outline" % layer)
        ordered = sorted(rects)
        for index, rect in enumerate(ordered):
            for other in ordered[index + 1:]:
                if other[0] >= rect[2]:
                    break
                if overlap(rect, other):
                    faults.append("%s rectangles overlap" % layer)
                    break
        # open area at most that of each pin grown by 2 um
        margin = 2 * units
        allowed = sum((shape[2] - shape[0] + 2 * margin) * (shape[3] - shape[1] + 2 * margin) for shape in pins)
        open_area = die_area - sum(rect_area(rect) for rect in rects)
        if open_area > allowed:
            faults.append("%s leaves %.1f um2 open beside its pins" % (layer, open_area / units ** 2))
    checks.report("lef obstructions", not faults,
                  "; ".join(faults) if faults else "%s closed except at the pins" % " ".join(CLOSED_LAYERS))
    return block


def check_antennas(checks, arguments, block, def_pins, masters, connections):
    cells = {}
    for path in (arguments.cell_lef, arguments.sram_lef):
        cells.update(read_lef(path))
    signal_pins = {pin["name"]: pin for pin in def_pins if pin["use"] == "SIGNAL"}
    faults = []
    unmarked = []
    sram_pins = 0
    for name, pin in sorted(signal_pins.items()):
        gate = diff = 0.0
        for instance, terminal in connections.get(name, []):
            if instance == "PIN":
                continue
            master = masters.get(instance)
            figures = cells.get(master, {}).get("pins", {}).get(terminal)
            if figures is None:
                faults.append("%s: %s/%s not in the kit's LEF" % (name, master, terminal))
                continue
            if cells[master]["class"] == "BLOCK":
                sram_pins += 1
            if figures["direction"] == "INPUT" and not figures["gate"] and not figures["diff"]:
                unmarked.append("%s/%s" % (master, terminal))
            gate += max(figures["gate"].values(), default=0.0)
            diff += max(figures["diff"].values(), default=0.0)
        written = block["pins"].get(name, {"gate": {}, "diff": {}})
        written_gate = max(written["gate"].values(), default=0.0)
        written_diff = max(written["diff"].values(), default=0.0)
        if abs(written_gate - gate) > 1e-4 or abs(written_diff - diff) > 1e-4:
            faults.append("%s gate %.4f diff %.4f, cells give %.4f and %.4f" % (name, written_gate, written_diff,
                                                                                 gate, diff))
        loads = [connection for connection in connections.get(name, []) if connection[0] != "PIN"]
        if pin["direction"] == "INPUT" and loads and gate == 0.0:
            faults.append("%s drives no gate" % name)
        if pin["direction"] == "OUTPUT" and diff == 0.0:
            faults.append("%s has no driver diffusion" % name)
    if unmarked:
        print("note: input pins without a gate area in their LEF: %s" % " ".join(sorted(set(unmarked))))
    checks.report("lef antenna figures", not faults,
                  "; ".join(faults[:6]) if faults else
                  "%d signal pins equal the cell LEFs' sums, %d of the connected pins are SRAM pins"
                  % (len(signal_pins), sram_pins))


def check_west_order(checks, arguments, def_pins, die):
    with open(arguments.west_pins) as source:
        frozen = [line.strip() for line in source if line.strip() and not line.strip().startswith("#")]
    west = [pin for pin in def_pins if min(shape[1] for shape in pin["shapes"]) <= die[0]]
    placed = [pin["name"] for pin in sorted(west, key=lambda pin: -max(shape[4] for shape in pin["shapes"]))]
    first = next((index for index, (a, b) in enumerate(zip(placed, frozen)) if a != b), None)
    checks.report("west pin order", placed == frozen,
                  "%d pins in the DEF, %d in %s%s" % (len(placed), len(frozen), arguments.west_pins,
                                                      "" if first is None else ", first difference at %d: %s for %s"
                                                      % (first + 1, placed[first], frozen[first])))
    faults = []
    for pin in def_pins:
        layers = {shape[0] for shape in pin["shapes"]}
        edge_x = min(shape[1] for shape in pin["shapes"])
        edge_y = min(shape[2] for shape in pin["shapes"])
        if pin["name"].startswith(STREAM_PREFIXES) and (edge_x > die[0] or layers != {"Metal3"}):
            faults.append("%s not west on Metal3" % pin["name"])
        if pin["name"].startswith(SOUTH_PREFIXES) and edge_y > die[1]:
            faults.append("%s not south" % pin["name"])
    checks.report("pin edges", not faults, "; ".join(faults[:6]) if faults else
                  "stream pins west on Metal3, clock, reset and scan pins south")


def check_pin_table(checks, arguments, block):
    with open(arguments.pin_table) as source:
        rows = list(csv.DictReader(source))
    faults = []
    for row in rows:
        pin = block["pins"].get(row["name"])
        if pin is None:
            faults.append("%s not in the LEF" % row["name"])
            continue
        shapes = pin["shapes"]
        center_x = (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2000
        center_y = (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2000
        if (row["direction"] != pin["direction"].lower() or row["layer"] != " ".join(sorted({s[0] for s in shapes}))
                or abs(float(row["x"]) - center_x) > 5e-4 or abs(float(row["y"]) - center_y) > 5e-4):
            faults.append(row["name"])
    if len(rows) != len(block["pins"]):
        faults.append("%d rows for %d pins" % (len(rows), len(block["pins"])))
    checks.report("pin table", not faults, "differs from the LEF at %s" % " ".join(faults[:6]) if faults else
                  "%d rows agree with the LEF" % len(rows))


def check_liberty(checks, arguments, rtl):
    for corner, path in zip(arguments.corners, arguments.liberty):
        ports, conditions, name = read_liberty(path, arguments.top)
        compare_ports(checks, "liberty %s ports" % corner, ports, rtl)
        expected = arguments.conditions.get(corner)
        checks.report("liberty %s corner" % corner,
                      expected is not None and conditions == {"nom_voltage": expected[0], "nom_temperature": expected[1]},
                      "library %s at %s V, %s C" % (name, conditions.get("nom_voltage"), conditions.get("nom_temperature")))


def check_netlists(checks, arguments, rtl, def_masters):
    ports, masters = read_netlist(arguments.netlist, arguments.top)
    compare_ports(checks, "netlist ports", ports, rtl)
    physical = set(arguments.physical_cells)
    expected = collections.Counter({master: count for master, count in def_masters.items() if master not in physical})
    checks.report("netlist cells", masters == expected,
                  "%d instances, DEF %d without %s" % (sum(masters.values()), sum(expected.values()),
                                                       " ".join(sorted(physical))))

    ports, masters = read_netlist(arguments.lvs_netlist, arguments.top)
    supplies = {name: ports.pop(name) for name in ("VDD", "VSS") if name in ports}
    compare_ports(checks, "lvs netlist ports", ports, rtl)
    checks.report("lvs netlist supplies", set(supplies) == {"VDD", "VSS"}, " ".join(sorted(supplies)))
    checks.report("lvs netlist cells", masters == def_masters,
                  "%d instances, DEF %d, of them %d fill and antenna cells"
                  % (sum(masters.values()), sum(def_masters.values()), sum(masters[m] for m in physical)))


def read_port_timing(path):
    with open(path) as source:
        return {row["port"]: row for row in csv.DictReader(source)}


def check_timing(checks, arguments):
    skipped = set(arguments.not_compared)
    for corner, block_file, view_file in zip(arguments.corners, arguments.block_timing, arguments.view_timing):
        block = read_port_timing(block_file)
        view = read_port_timing(view_file)
        faults = []
        worst = (0.0, "none", "")
        compared = 0
        for port in sorted(set(block) | set(view)):
            if port not in block or port not in view:
                faults.append("%s only in one run" % port)
                continue
            for kind in ("setup", "hold"):
                ours, theirs = block[port][kind + "_slack"], view[port][kind + "_slack"]
                if port in skipped:
                    if kind == "setup":
                        print("note: %s %s not compared, block slack %s, view slack %s" % (corner, port, ours, theirs))
                    continue
                if ours == "none" or theirs == "none":
                    if ours != theirs:
                        faults.append("%s %s timed in one run only (%s, %s)" % (port, kind, ours, theirs))
                    continue
                compared += 1
                difference = float(theirs) - float(ours)
                if abs(difference) > abs(worst[0]):
                    worst = (difference, port, kind)
                if abs(difference) > arguments.tolerance:
                    faults.append("%s %s view %s block %s" % (port, kind, theirs, ours))
        checks.report("timing %s" % corner, not faults and compared > 0,
                      "%d checks, worst view minus block %+.4f ns at %s %s, tolerance %.3f ns%s"
                      % (compared, worst[0], worst[1], worst[2], arguments.tolerance,
                         "; " + "; ".join(faults[:6]) if faults else ""))


def check_gds(checks, arguments, die):
    try:
        import klayout.db as db
    except ImportError:
        checks.report("gds", False, "the klayout module is not available")
        return
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().bbox() if len(tops) == 1 else None
    scale = round(1 / layout.dbu / 1000) if layout.dbu else 0
    found = None if box is None else tuple(value // scale for value in (box.left, box.bottom, box.right, box.top))
    checks.report("gds", tops == [arguments.top] and found == tuple(die),
                  "top cells %s, box %s, outline %s" % (" ".join(tops), found, tuple(die)))


def check_copies(checks, arguments):
    for path in arguments.spef:
        with open(path) as source:
            head = "".join(source.readline() for _ in range(12))
        checks.report("spef %s" % os.path.basename(path), '*DESIGN "%s"' % arguments.top in head, "design header")
    helper = None
    for copy, original in zip(arguments.sdc, arguments.sdc_source):
        with open(copy) as first, open(original) as second:
            text = first.read()
            same = text == second.read()
        match = re.search(r"^source\s+(\S+)", text, re.M)
        helper = match.group(1) if match else helper
        checks.report("sdc %s" % os.path.basename(copy), same, "copy of %s" % original)
    if helper:
        checks.report("sdc helper", os.path.exists(helper), "the SDC sources %s" % helper)


def write_wrapper(arguments):
    ports = read_rtl_ports(arguments.rtl, arguments.top)
    with open(arguments.out, "w") as target:
        target.write("module %s_wrapper (%s);\n" % (arguments.top, ", ".join(ports)))
        for name, (direction, width) in ports.items():
            target.write("  %s %s%s;\n" % (direction, "" if width is None else "[%d:0] " % (width - 1), name))
        target.write("  %s u_block (%s);\nendmodule\n" % (arguments.top, ", ".join(".%s(%s)" % (n, n) for n in ports)))


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views against the layout and the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--wrapper-out", dest="out")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--cell-lef")
    parser.add_argument("--sram-lef")
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--west-pins")
    parser.add_argument("--pin-table")
    parser.add_argument("--netlist")
    parser.add_argument("--lvs-netlist")
    parser.add_argument("--physical-cells", nargs="*", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--corners", nargs="*", default=[])
    parser.add_argument("--corner-conditions", nargs="*", default=[],
                        help="CORNER:VOLTAGE:TEMPERATURE, as the cell library of the corner states them")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--block-timing", nargs="*", default=[])
    parser.add_argument("--view-timing", nargs="*", default=[])
    parser.add_argument("--tolerance", type=float, default=0.010)
    parser.add_argument("--not-compared", nargs="*", default=[])
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--sdc-source", nargs="*", default=[])
    arguments = parser.parse_args()

    if arguments.out:
        write_wrapper(arguments)
        return

    lists = (arguments.liberty, arguments.block_timing, arguments.view_timing, arguments.spef)
    if any(len(values) != len(arguments.corners) for values in lists) or not arguments.corners:
        raise SystemExit("give one Liberty, two timing files and one SPEF for each of the corners")
    if len(arguments.sdc) != len(arguments.sdc_source):
        raise SystemExit("give one source for each SDC")
    arguments.conditions = {}
    for entry in arguments.corner_conditions:
        corner, voltage, temperature = entry.split(":")
        arguments.conditions[corner] = (float(voltage), float(temperature))

    checks = Checks()
    rtl = read_rtl_ports(arguments.rtl, arguments.top)
    print("rtl: %d ports, %d bits in %s" % (len(rtl), len(bits(rtl)), arguments.rtl))
    die, units, def_pins = read_def_pins(arguments.def_file)

    masters, connections = read_def_connections(arguments.def_file, {pin["name"] for pin in def_pins})

    block = check_lef(checks, arguments, rtl, die, units, def_pins)
    if block is not None:
        check_antennas(checks, arguments, block, def_pins, masters, connections)
        check_pin_table(checks, arguments, block)
    check_west_order(checks, arguments, def_pins, die)
    check_liberty(checks, arguments, rtl)
    check_netlists(checks, arguments, rtl, collections.Counter(masters.values()))
    check_timing(checks, arguments)
    check_gds(checks, arguments, die)
    check_copies(checks, arguments)

    print("views: %d passed, %d failed" % (checks.passed, checks.failed))
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
