"""TopMetal2 spacing of wide lines (the kit's recommended rule TM2.bR) on a GDS or DEF.

Usage: $PYTHON_EXE scripts/check_tm2_spacing.py LAYOUT [--tech-lef LEF] [--markers FILE] [--save-gds FILE]
"""

import argparse
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.tl as tl

NAME = "tm2_spacing"
passed = 0
failed = 0


def report(ok, item, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {text}")


def finish():
    print(f"{NAME}: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def fail_now(item, text):
    report(False, item, text)
    finish()


def kit_file(*parts):
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", *parts)
    if not os.path.isfile(path):
        fail_now("kit", f"{path} is missing")
    return path


# Layer and rule values, read from the kit
def topmetal2_layer():
    for properties in ElementTree.parse(kit_file("sg13g2.lyp")).getroot().iter("properties"):
        if properties.findtext("name") == "TopMetal2.drawing":
            match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", properties.findtext("source", ""))
            if match:
                return int(match.group(1)), int(match.group(2))
    fail_now("kit", "sg13g2.lyp has no TopMetal2.drawing layer")


def rule_values():
    rules = json.load(open(kit_file("drc", "rule_decks", "sg13g2_tech_default.json")))["drc_rules"]
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (KeyError, ValueError) as error:
        fail_now("kit", f"the rule values of TM2.bR could not be read: {error}")


def read_layout(path, tech_lef, layer):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        # Only the special nets, their vias and the pins carry TopMetal2 in
        # a DEF; the kit's layer map puts them on the drawing layer.
        config = options.lefdef_config
        config.lef_files = [tech_lef]
        config.read_lef_with_def = False
        config.map_file = kit_file("sg13g2.map")
        for setting in ("produce_routing", "produce_lef_pins", "produce_obstructions", "produce_blockages",
                        "produce_cell_outlines", "produce_placement_blockages", "produce_regions",
                        "produce_labels", "produce_lef_labels", "produce_fills"):
            setattr(config, setting, False)
        config.produce_special_routing = True
        config.produce_via_geometry = True
        config.produce_pins = True
        # The cells' LEF is not read, since no cell geometry is wanted, so the
        # reader's warnings about each missing macro are silenced.
        tl.Logger.set_verbosity(-1)
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail_now("layout", f"{path} could not be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail_now("layout", f"{path} has {len(tops)} top cells, one expected")
    index = layout.find_layer(*layer)
    shapes = db.Region() if index is None else db.Region(tops[0].begin_shapes_rec(index))
    return layout, tops[0], shapes


# Length over which two edges of a pair run side by side
def parallel_run(pair):
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = math.hypot(dx, dy)
    if length == 0:
        return 0.0
    def along(point):
        return ((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length
    low = max(0.0, min(along(second.p1), along(second.p2)))
    high = min(length, max(along(second.p1), along(second.p2)))
    return max(0.0, high - low)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines")
    parser.add_argument("layout")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--markers", default="build/checks/tm2_spacing/markers.txt")
    parser.add_argument("--save-gds")
    arguments = parser.parse_args()

    inputs = [arguments.layout] + ([arguments.tech_lef] if arguments.layout.endswith(".def") else [])
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail_now("files", f"{path} is missing or empty")
    if not arguments.layout.endswith((".gds", ".gds.gz", ".def")):
        fail_now("files", f"{arguments.layout} is neither a GDS nor a DEF")

    layer = topmetal2_layer()
    space, width, run = rule_values()
    layout, top, shapes = read_layout(arguments.layout, arguments.tech_lef, layer)
    dbu = layout.dbu
    source = "GDS, all geometry" if arguments.layout.endswith((".gds", ".gds.gz")) else "DEF special nets and pins"
    print(f"NOTE  {arguments.layout} ({source}), TopMetal2 on {layer[0]}/{layer[1]}, "
          f"lines wider than {width} um at least {space} um apart over a run of more than {run} um")
    if shapes.is_empty():
        fail_now("layer", f"no TopMetal2 in {arguments.layout}")

    # Lines wider than the rule's width survive shrinking by half of it and
    # growing back. Each wide part is held against all of TopMetal2, other
    # wide parts and its own line included; shielding is off, because an
    # edge of a wide part lies on an edge of the layer.
    merged = shapes.merged()
    half = int(round(width / 2 / dbu))
    wide = merged.sized(-half).sized(half)
    pairs = merged.separation_check(wide, int(round(space / dbu)), False, db.Region.Projection, None,
                                    int(round(run / dbu)) + 1, None, False)

    found = {}
    for pair in pairs.each():
        edges = sorted([tuple(sorted([(pair.first.p1.x, pair.first.p1.y), (pair.first.p2.x, pair.first.p2.y)])),
                        tuple(sorted([(pair.second.p1.x, pair.second.p1.y), (pair.second.p2.x, pair.second.p2.y)]))])
        found.setdefault(tuple(edges), pair)
    violations = sorted(found.values(), key=lambda pair: pair.distance())

    os.makedirs(os.path.dirname(os.path.abspath(arguments.markers)), exist_ok=True)
    with open(arguments.markers, "w") as markers:
        markers.write("x_um,y_um,gap_um,run_um\n")
        for pair in violations:
            centre = pair.bbox().center()
            markers.write(f"{centre.x * dbu:.3f},{centre.y * dbu:.3f},{pair.distance() * dbu:.3f},"
                          f"{parallel_run(pair) * dbu:.3f}\n")

    shown = ", ".join(f"({pair.bbox().center().x * dbu:.1f}, {pair.bbox().center().y * dbu:.1f}) um "
                      f"{pair.distance() * dbu:.2f} um apart over {parallel_run(pair) * dbu:.1f} um"
                      for pair in violations[:3])
    report(not violations, "TM2.bR",
           f"{merged.count()} TopMetal2 shapes, {wide.count()} wider than {width} um, "
           f"{len(violations)} pairs closer than {space} um" + (f", the closest {shown}" if violations else "")
           + f"; markers in {arguments.markers}")

    if arguments.save_gds:
        saved = db.Layout()
        saved.dbu = dbu
        saved.create_cell(top.name).shapes(saved.layer(*layer)).insert(merged)
        saved.write(arguments.save_gds)
        print(f"NOTE  TopMetal2 written to {arguments.save_gds}")
    finish()


if __name__ == "__main__":
    main()
