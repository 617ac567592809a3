#!/usr/bin/env python3
"""Standard-cell growth from the synthesized netlist to a layout, by class.

Usage: python3 scripts/growth_classes.py NETLIST.v LAYOUT.def [--placed PLACED.def]

Cells are matched by name. New cells are classed by the names that the
flow's steps give them, and cells that went away count against the class
that took them out. Fill and decap cells are left out, as the floorplan
check leaves them out.
"""
import argparse
import collections
import os
import re
import sys

# Classes in the order of the table, with the name patterns of new cells
NEW_CELLS = [
    ("scan enable tree", r"scan_enable_buffer_\d+$"),
    ("scan-in delay cells", r"scan_in_delay_\d+(_\d+)?$"),
    ("clock tree", r"clkbuf_"),
    ("clock-path slew buffers", r"clkslew_\d+$"),
    ("laser clock cells", r"las_clk_(fanout|delay)$"),
    ("reset trees", r"reset_tree\d+_"),
    ("hold repair", r"hold\d+$"),
    ("hold ECO", r"eco_hold_?\d*$"),
    ("repair buffers", r"(rebuffer|fanout|max_cap|load_slew|split|wire|input|output)\d+$"),
    ("logic rebuilt by repair", r"remap\d+"),
]
CLASSES = (
    ["scan flops"]
    + [name for name, _ in NEW_CELLS]
    + ["tie cells", "antenna diodes", "resizing up", "resizing down",
       "synthesis buffers removed", "synthesis logic removed", "other new cells"]
)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def stop(text):
    print(f"growth_classes: ERROR {text}", file=sys.stderr)
    sys.exit(2)


def read_lefs(paths):
    """Masters with their area (um2) and LEF class, and the core site's height."""
    masters = {}
    site_height = None
    for path in paths:
        if not os.path.isfile(path):
            stop(f"{path} is missing")
        name = None
        in_site = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"area": 0.0, "class": ""}
                elif words[0] == "SITE" and len(words) == 2:
                    in_site = True
                elif words[0] == "END" and in_site:
                    in_site = False
                elif words[0] == "CLASS" and name:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    width, height = float(words[1]), float(words[3])
                    if in_site and site_height is None:
                        site_height = height
                    elif name:
                        masters[name]["area"] = width * height
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    return masters, site_height


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path, masters):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) in masters:
                cells[plain(match.group(2))] = match.group(1)
    return cells


def read_def(path):
    """Components by name, the database units and the bounding box of the rows."""
    cells = {}
    units = None
    rows = []
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[plain(match.group(1))] = match.group(2)
    return cells, units, rows


def standard(master, masters):
    kind = masters.get(master, {}).get("class", "")
    return kind.startswith("CORE") and kind != "CORE SPACER"


def classify(synthesized, layout, placed, masters):
    table = {}
    for name in CLASSES:
        if name == "repair buffers" and placed is not None:
            table["repair buffers, up to placement"] = [0, 0.0]
            table["repair buffers, after placement"] = [0, 0.0]
        else:
            table[name] = [0, 0.0]
    others = collections.Counter()
    copies = set()

    def add(name, count, area):
        table[name][0] += count
        table[name][1] += area

    def area(master):
        return masters[master]["area"]

    for name, master in layout.items():
        if not standard(master, masters):
            continue
        before = synthesized.get(name)
        if before == master:
            continue
        if before is not None:
            if re.match(r"sg13g2_sdf", master) and re.match(r"sg13g2_df", before):
                add("scan flops", 0, area(master) - area(before))
            elif area(master) >= area(before):
                add("resizing up", 0, area(master) - area(before))
            else:
                add("resizing down", 0, area(master) - area(before))
            continue
        kind = masters[master]["class"]
        if kind in ("CORE TIEHIGH", "CORE TIELOW") or re.match(r"sg13g2_tie(hi|lo)$", master):
            add("tie cells", 1, area(master))
            continue
        if kind == "CORE ANTENNACELL":
            add("antenna diodes", 1, area(master))
            continue
        # The tree builder copies an inverter of the netlist on a clock net
        # into one copy for each branch, named after it
        copied = re.match(r"(.+)_\d+$", name)
        if copied and copied.group(1) in synthesized and copied.group(1) not in layout \
                and re.match(r"sg13g2_inv_\d+$", master):
            add("clock tree", 1, area(master))
            copies.add(copied.group(1))
            continue
        for label, pattern in NEW_CELLS:
            if re.match(pattern, name):
                if label == "repair buffers" and placed is not None:
                    label += ", up to placement" if name in placed else ", after placement"
                add(label, 1, area(master))
                break
        else:
            add("other new cells", 1, area(master))
            others[re.sub(r"\d+$", "", name)[:40] + " " + master] += 1

    for name, master in synthesized.items():
        if not standard(master, masters) or name in layout:
            continue
        kind = masters[master]["class"]
        if kind in ("CORE TIEHIGH", "CORE TIELOW") or re.match(r"sg13g2_tie(hi|lo)$", master):
            label = "tie cells"
        elif name in copies:
            label = "clock tree"
        elif re.match(r"sg13g2_(buf|inv)_\d+$", master):
            label = "synthesis buffers removed"
        else:
            label = "synthesis logic removed"
        add(label, -1, -area(master))
    return table, others


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("layout")
    parser.add_argument("--placed", help="placed DEF, to tell repair buffers of placement from later ones")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's, pads and SRAMs)")
    options = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = options.lef or [
        os.path.join(platform, "sg13g2_tech.lef"),
        os.path.join(platform, "sg13g2_stdcell.lef"),
        os.path.join(platform, "sg13g2_io.lef"),
        os.path.join(platform, "bondpad_70x70.lef"),
        os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    ]
    for path in [options.netlist, options.layout] + ([options.placed] if options.placed else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop(f"{path} is missing or empty")

    masters, site_height = read_lefs(lefs)
    synthesized = read_netlist(options.netlist, masters)
    layout, units, rows = read_def(options.layout)
    placed = read_def(options.placed)[0] if options.placed else None
    if not any(standard(master, masters) for master in synthesized.values()):
        stop(f"{options.netlist} holds no standard cell of the LEF files")
    if not layout or units is None or not rows or site_height is None:
        stop(f"{options.layout} has no components, units or rows, or no LEF gives a site")
    unknown = sorted({master for master in layout.values() if master not in masters})
    if unknown:
        stop(f"{len(unknown)} masters of the layout are in no LEF file, such as {unknown[0]}")

    table, others = classify(synthesized, layout, placed, masters)

    def total(cells):
        selected = [master for master in cells.values() if standard(master, masters)]
        return len(selected), sum(masters[master]["area"] for master in selected)

    synth_count, synth_area = total(synthesized)
    final_count, final_area = total(layout)
    growth_count = sum(entry[0] for entry in table.values())
    growth_area = sum(entry[1] for entry in table.values())

    rule = "=" * 36 + "  " + "=" * 7 + "  " + "=" * 10 + "  " + "=" * 7
    print(rule)
    print(f"{'Class':36}  {'Cells':>7}  {'um2':>10}  {'Growth':>7}")
    print(rule)
    print(f"{'synthesized standard cells':36}  {synth_count:7d}  {synth_area:10.1f}  {'':>7}")
    for name, (count, area) in table.items():
        if count == 0 and abs(area) < 0.05:
            continue
        print(f"{name:36}  {count:+7d}  {area:+10.1f}  {100 * area / synth_area:+6.2f}%")
    print(f"{'layout standard cells':36}  {final_count:7d}  {final_area:10.1f}  "
          f"{100 * (final_area - synth_area) / synth_area:+6.2f}%")
    print(rule)

    if growth_count != final_count - synth_count or abs(growth_area - (final_area - synth_area)) > 0.5:
        stop(f"the classes add up to {growth_count} cells and {growth_area:.1f} um2, "
             f"the layout differs by {final_count - synth_count} and {final_area - synth_area:.1f}")
    for name, count in others.most_common(10):
        print(f"other new cells: {count} x {name}")

    # Utilization as the floorplan check counts it: cells and macros over
    # the bounding box of the rows
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] * row[3] for row in rows)
    top = max(row[1] for row in rows) + site_height * units
    core_area = (right - left) * (top - bottom) / units / units
    macro_area = sum(masters[master]["area"] for master in layout.values()
                     if masters[master]["class"].startswith("BLOCK"))
    utilization = 100 * (final_area + macro_area) / core_area
    print(f"utilization: {utilization:.2f}% = ({final_area:.0f} + {macro_area:.0f}) um2 / {core_area:.0f} um2; "
          f"{core_area * 0.57 - macro_area - final_area:.0f} um2 of cells left under 57%")


if __name__ == "__main__":
    main()
