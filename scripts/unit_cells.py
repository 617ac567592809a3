#!/usr/bin/env python3
"""Standard cells of a flat netlist by unit.

A register, clock gate or SRAM belongs to the unit in its name
(u_core.u_NAME). A logic cell belongs to the unit of the nearest register
that it feeds, found by a breadth-first search back from every register's
inputs, so a cell that feeds several units counts once, with the nearest.
Cells that reach no register (port logic, ties) count under "chip".
Areas come from the kit's slow standard-cell Liberty.
"""
import collections
import os
import re
import sys

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
INSTANCE = re.compile(r"^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"\.(\w+)\((.*)\)")


def unit_of(name):
    match = re.match(r"\\?u_core\.u_(\w+?)[.\[]", name)
    return match.group(1) if match else "chip"


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip()]


def cell_areas():
    text = open(LIBERTY).read()
    areas = {m.group(1): float(m.group(2))
             for m in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text)}
    if not areas:
        sys.exit(f"unit_cells: no cell area read from {LIBERTY}")
    return areas


def main(netlist):
    areas = cell_areas()
    cells = {}
    current = None
    for line in open(netlist):
        match = INSTANCE.match(line)
        if match:
            current = match.group(2).lstrip("\\")
            cells[current] = {"cell": match.group(1), "in": [], "out": []}
            continue
        if current is None:
            continue
        pin = PIN.search(line)
        if pin:
            side = "out" if pin.group(1) in OUTPUTS or pin.group(1).startswith("A_DOUT") else "in"
            cells[current][side] += nets_of(pin.group(2))
        if line.strip() == ");":
            current = None
    if not cells:
        sys.exit(f"unit_cells: no cell read from {netlist}")

    driver = {}
    for name, cell in cells.items():
        for net in cell["out"]:
            driver[net] = name

    def sequential(cell):
        return re.match(r"sg13g2_(dfrbp|sdfrbp|slgcp|dlh|IOPad)|RM_IHPSG13", cell["cell"])

    unit = {}
    queue = collections.deque()
    for name, cell in cells.items():
        if sequential(cell):
            unit[name] = unit_of(name)
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in cells[name]["in"]:
            source = driver.get(net)
            if source is not None and source not in unit:
                unit[source] = unit[name]
                queue.append(source)

    count = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    for name, cell in cells.items():
        if cell["cell"].startswith(("RM_", "sg13g2_IOPad", "sg13g2_Corner")):
            continue
        if cell["cell"] not in areas:
            sys.exit(f"unit_cells: {cell['cell']} has no area in {LIBERTY}")
        count[unit.get(name, "chip")] += 1
        area[unit.get(name, "chip")] += areas[cell["cell"]]
        if re.match(r"sg13g2_s?dfrbp", cell["cell"]):
            registers[unit.get(name, "chip")] += 1
    total = sum(count.values())
    print(f"{'unit':<14}{'cells':>8}{'share':>8}{'flops':>8}{'um2':>10}")
    for name, number in count.most_common():
        print(f"{name:<14}{number:>8}{100.0 * number / total:>7.1f}%{registers[name]:>8}{area[name]:>10.0f}")
    print(f"{'all':<14}{total:>8}{100.0:>7.1f}%{sum(registers.values()):>8}{sum(area.values()):>10.0f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    main(sys.argv[1])
