#!/usr/bin/env python3
"""Copy of a final DEF with mbist's reduction flops clocked off their SRAM's leaf.

Each reduction flop's clock pin is moved onto the clock net of the nearest
register that sits on another leaf, as release 2.1's tree left them. The
wires stay as routed, so the copy is for the reduction paths check alone.
"""
import math
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: off_leaf.py FINAL_DEF OUT_DEF")
source, target = sys.argv[1:]
with open(source) as stream:
    lines = stream.readlines()

flop = re.compile(r"u_core\.u_mbist\.a(?:ny|ll)_one\\\[\d+\\\]\S*")
placed = re.compile(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) (\S+) \)")

# Places of every component
places = {}
section = None
for line in lines:
    if line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("END COMPONENTS"):
        section = None
    elif section == "components":
        match = placed.match(line)
        if match:
            places[match.group(1)] = (int(match.group(2)), int(match.group(3)))

# Clock nets: the lines of each net statement, and the registers on it
nets = []
current = None
section = None
for index, line in enumerate(lines):
    if line.startswith("NETS"):
        section = "nets"
        continue
    if line.startswith("END NETS"):
        break
    if section != "nets":
        continue
    if line.lstrip().startswith("- "):
        current = {"name": line.split()[1], "first": index, "clock_pins": [], "clock": False}
        nets.append(current)
    if current is None:
        continue
    head = line.split("+ ROUTED")[0]
    for instance, pin in connection.findall(head):
        if pin == "CLK":
            current["clock_pins"].append((instance, index))
    if "+ USE CLOCK" in line:
        current["clock"] = True

# Leaves of the tree that holds the reduction flops' own leaves, so that no
# clock gate stands above the new leaf. A gated tree can have more leaves
# than the free one (the correlator's product gate at 16 lags).
suffix = re.compile(r"^clknet_leaf_\d+_(.*)$")
counts = {}
for net in nets:
    match = suffix.match(net["name"])
    if match and any(flop.fullmatch(instance) for instance, _ in net["clock_pins"]):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
if not counts:
    sys.exit("off_leaf.py: no clock leaf net carries a reduction flop")
core_clock = max(counts, key=counts.get)

leaf_of = {}
for net in nets:
    match = suffix.match(net["name"])
    if net["clock"] and match and match.group(1) == core_clock:
        for instance, _ in net["clock_pins"]:
            leaf_of[instance] = net

moved = 0
for net in nets:
    for instance, index in list(net["clock_pins"]):
        if not flop.fullmatch(instance):
            continue
        here = places[instance]
        candidates = [(math.dist(here, places[other]), other) for other, other_net in leaf_of.items()
                      if other_net is not net and other in places and not flop.fullmatch(other)]
        if not candidates:
            sys.exit(f"off_leaf.py: no other clock leaf near {instance}")
        neighbour_net = leaf_of[min(candidates)[1]]
        pin_text = f"( {instance} CLK ) "
        if pin_text not in lines[index]:
            pin_text = f"( {instance} CLK )"
        lines[index] = lines[index].replace(pin_text, "", 1)
        first = neighbour_net["first"]
        head = f"- {neighbour_net['name']} "
        lines[first] = lines[first].replace(head, f"{head}( {instance} CLK ) ", 1)
        moved += 1

if moved != 20:
    sys.exit(f"off_leaf.py: moved {moved} reduction flops, not 20")
with open(target, "w") as stream:
    stream.writelines(lines)
print(f"off_leaf.py: {moved} reduction flops moved off their leaf into {target}")
