"""Layer densities of a GDS, over the whole chip and in the kit's 800 x 800 um windows.

Usage: $PYTHON_EXE scripts/density_windows.py LAYOUT.gds [--csv FILE] [--all] [--threads N]
"""

import argparse
import json
import math
import os
import sys

import klayout.db as db

# Drawn, mask and filler datatypes that count, and the slits that do not
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], []),
    ("GatPoly", [(5, 0), (5, 22)], []),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)]),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)]),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)]),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)]),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)]),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)]),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)]),
]


def stop(text):
    print(f"ERROR  {text}")
    sys.exit(2)


def kit_rules():
    klayout = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
    default = os.path.join(klayout, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    process = os.path.join(klayout, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    rules = {}
    for path in (default, process):
        if not os.path.isfile(path):
            stop(f"{path} is missing")
        rules.update(json.load(open(path))["drc_rules"])
    return rules


# Global and window limits per layer, as fractions
def limits(rules):
    metal_global = (rules["Mn_j"], rules["Mn_k"])
    metal_window = (rules["MFil_h"], rules["MFil_k"])
    table = {
        "Activ": ((rules["AFil_g"], rules["AFil_g1"]), (rules["AFil_g2"], rules["AFil_g3"])),
        "GatPoly": ((rules["GFil_g"], None), None),
        "Metal1": ((rules["M1_j"], rules["M1_k"]), metal_window),
        "TopMetal1": ((rules["TM1_c"], rules["TM1_d"]), None),
        "TopMetal2": ((rules["TM2_c"], rules["TM2_d"]), None),
    }
    for number in range(2, 6):
        table[f"Metal{number}"] = (metal_global, metal_window)
    return table


# The chip outline as the kit's density deck takes it
def chip_region(layout, top):
    for layer in ((189, 0), (39, 4)):
        index = layout.find_layer(*layer)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                return region.merged(), f"{layer[0]}/{layer[1]}"
    return db.Region(top.bbox()), "extent"


# Window corners along one axis: steps of half a window from the low edge,
# and one more window against the high edge where the steps fall short
def window_starts(low, high, size, step):
    count = max(1 + (high - low - size) // step, 1)
    starts = [low + index * step for index in range(count)]
    if high - low > size + (count - 1) * step:
        starts.append(high - size)
    return [start for start in starts if start + size <= high] or [low]


def measure(layout, top, box, tile, threads):
    columns = -(-box.width() // tile)
    rows = -(-box.height() // tile)
    areas = {name: {} for name, _, _ in LAYERS}

    class Receiver(db.TileOutputReceiver):
        def __init__(self, name):
            self.name = name

        def put(self, column, row, tile_box, value, dbu, clip):
            areas[self.name][(column, row)] = value

    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.tile_size(tile * layout.dbu, tile * layout.dbu)
    processor.tile_origin(box.left * layout.dbu, box.bottom * layout.dbu)
    processor.tiles(columns, rows)
    processor.threads = threads
    for number, (name, counted, slits) in enumerate(LAYERS):
        inputs = []
        for kind, layers in (("c", counted), ("s", slits)):
            for layer in layers:
                label = f"{kind}{number}_{layer[0]}_{layer[1]}"
                processor.input(label, layout, top.cell_index(), db.LayerInfo(*layer))
                inputs.append((kind, label))
        processor.output(f"out{number}", Receiver(name))
        drawn = " + ".join(label for kind, label in inputs if kind == "c")
        cut = "".join(f" - {label}" for kind, label in inputs if kind == "s")
        processor.queue(f"_output(out{number}, ((({drawn}).merged{cut}) & _tile).area)")
    processor.execute("density tiles")
    return areas


def main():
    parser = argparse.ArgumentParser(description="Layer densities of a GDS")
    parser.add_argument("layout")
    parser.add_argument("--csv", help="every window and layer, one line each")
    parser.add_argument("--all", action="store_true", help="print every window, not only those off a limit")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.layout) or os.path.getsize(arguments.layout) == 0:
        stop(f"{arguments.layout} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(arguments.layout)
    except RuntimeError as error:
        stop(f"{arguments.layout} could not be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{arguments.layout} has {len(tops)} top cells, one expected")
    top = tops[0]

    rules = kit_rules()
    table = limits(rules)
    chip, source = chip_region(layout, top)
    box = chip.bbox()
    micron = 1.0 / layout.dbu
    size = int(round(rules["MFil_h_w"] * micron))
    if int(round(rules["AFil_g_w"] * micron)) != size:
        stop("the Activ and metal windows differ in size")
    step = size // 2
    xs = window_starts(box.left, box.right, size, step)
    ys = window_starts(box.bottom, box.top, size, step)

    # Tiles on the grid that all window corners share
    tile = size
    for value in [step] + [x - box.left for x in xs] + [y - box.bottom for y in ys]:
        tile = math.gcd(tile, value)
    if tile < 5 * micron:
        stop(f"the windows share no tile grid of 5 um or more (only {tile / micron} um)")
    areas = measure(layout, top, box, tile, arguments.threads)

    chip_area = chip.area() / micron ** 2
    print(f"NOTE  {arguments.layout}, chip {box.width() / micron:.0f} x {box.height() / micron:.0f} um "
          f"from {source}, {chip_area:.0f} um2, windows of {size / micron:.0f} um in steps of {step / micron:.0f} um")
    print()
    print(f"{'layer':<10} {'area_um2':>12} {'density':>8}  limits")
    for name, _, _ in LAYERS:
        area = sum(areas[name].values()) / micron ** 2
        low, high = table[name][0]
        density = area / chip_area
        mark = "  low" if density < low else "  high" if high is not None and density > high else ""
        bound = f"{low * 100:.0f}%" + (f" to {high * 100:.0f}%" if high is not None else " or more")
        print(f"{name:<10} {area:12.0f} {density * 100:7.2f}%  {bound}{mark}")

    # Windows
    windowed = [name for name, _, _ in LAYERS if table[name][1] is not None]
    span = size // tile
    rows = []
    for y in ys:
        for x in xs:
            column = (x - box.left) // tile
            row = (y - box.bottom) // tile
            values = {}
            for name in windowed:
                area = sum(areas[name].get((column + i, row + j), 0) for i in range(span) for j in range(span))
                values[name] = area / (size * size)
            rows.append((x, y, values))

    def off(name, value):
        low, high = table[name][1]
        return value < low or value > high

    print()
    print(f"{'window_um':<24}" + "".join(f" {name:>8}" for name in windowed))
    shown = 0
    for x, y, values in rows:
        if not arguments.all and not any(off(name, values[name]) for name in windowed):
            continue
        shown += 1
        corner = f"({x / micron:.0f}, {y / micron:.0f})"
        print(f"{corner:<24}" + "".join(f" {values[name] * 100:7.2f}{'*' if off(name, values[name]) else ' '}"
                                        for name in windowed))
    if not shown:
        print("(no window off the kit's limits)")
    print()
    counts = ", ".join(f"{name} {sum(off(name, values[name]) for _, _, values in rows)}" for name in windowed)
    print(f"NOTE  {len(rows)} windows, lower left corner given; * is off the kit's window limits; off: {counts}")

    if arguments.csv:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
        with open(arguments.csv, "w") as output:
            output.write("x_um,y_um," + ",".join(f"{name}_pct" for name in windowed) + "\n")
            for x, y, values in rows:
                output.write(f"{x / micron:.0f},{y / micron:.0f},"
                             + ",".join(f"{values[name] * 100:.3f}" for name in windowed) + "\n")


if __name__ == "__main__":
    main()
