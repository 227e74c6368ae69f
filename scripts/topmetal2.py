import sys

import pya

# GDS layer numbers from the kit's layer map
layer_numbers = {}
with open(layer_map) as source:
    for line in source:
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
        if name in ("TopMetal1", "TopMetal2"):
            layer_numbers.setdefault(name, set()).add(int(words[2]))
for name in ("TopMetal1", "TopMetal2"):
    if name not in layer_numbers:
        print("TOPMETAL2 FAIL: no %s entry in %s" % (name, layer_map))
        sys.exit(1)

layouts = []
for kind in ("def", "gds"):
    if kind in globals() and globals()[kind]:
        layouts.append((kind, globals()[kind]))
if not layouts:
    print("TOPMETAL2 FAIL: no layout given")
    sys.exit(1)


# every shape of a layer, in the top cell and all cells below it, on any datatype
def layer_region(layout, name):
    region = pya.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in layer_numbers[name]:
            region.insert(pya.RecursiveShapeIterator(layout, layout.top_cell(), index))
    return region


failures = 0
for kind, path in layouts:
    options = pya.LoadLayoutOptions()
    if kind == "def":
        config = options.lefdef_config
        config.lef_files = lef_files.split()
        config.map_file = layer_map
        config.read_lef_with_def = False
        options.lefdef_config = config
    layout = pya.Layout()
    layout.read(path, options)
    dbu = layout.dbu

    # TopMetal1 carries the grid straps, so a layout without it was not read with the kit's layers
    top_metal1 = layer_region(layout, "TopMetal1").count()
    region = layer_region(layout, "TopMetal2")
    shapes = region.count()
    print("%s: %d TopMetal2 shapes (layer %s), %d TopMetal1 shapes" %
          (path, shapes, ",".join(str(number) for number in sorted(layer_numbers["TopMetal2"])), top_metal1))
    if top_metal1 == 0:
        print("%s: no TopMetal1 shape read" % path)
        failures += 1
    if shapes == 0:
        continue
    failures += 1

    # TM2.bR
    # Lines wider than 5 um keep 5 um to any TopMetal2 over a parallel run of more than 50 um. The check is run
    # unshielded, because a shielded separation check from the lines to their own wide parts misses two wide lines.
    region.merge()
    half_width = int(round(2.5 / dbu))
    wide = region.sized(-half_width).sized(half_width)
    pairs = region.separation_check(wide, int(round(5.0 / dbu)), False, pya.Region.Projection, None,
                                    int(round(50.0 / dbu)) + 1, None, False)
    places = {}
    for pair in pairs.each():
        places[str(pair.bbox())] = (pair.distance() * dbu, pair.bbox().to_dtype(dbu))
    for distance, place in sorted(places.values(), key=lambda item: item[0])[:10]:
        print("TM2.bR violation: %.3f um apart at %s" % (distance, place))
    print("TM2.bR: %d lines wider than 5 um, %d violations%s" % (wide.count(), len(places), "" if not places else
          ", closest %.3f um" % min(distance for distance, place in places.values())))

if failures:
    print("TOPMETAL2 FAIL")
    sys.exit(1)
print("TOPMETAL2 PASS")
