#!/usr/bin/env python3
"""Power of a signed-off layout by class, by unit and by register group."""

import argparse
import json
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

CLASSES = [
    ("sequential", "sequential_power_mw", "Registers"),
    ("clock", "clock_power_mw", "Clock network"),
    ("combinational", "combinational_power_mw", "Logic"),
    ("macro", "macro_power_mw", "SRAMs"),
    ("pad", "pad_power_mw", "Pads"),
]

# A class or a total may miss the sign-off's figure by rounding only
TOLERANCE_MW = 1e-6

UNIT_NAME = re.compile(r"^u_core\.u_(\w+?)\.")
BIT_INDEX = re.compile(r"\[\d+\]")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class RecordError(Exception):
    pass


def fail(message):
    raise RecordError(message)


def open_input(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return open(path, encoding="utf-8", errors="strict")


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<open>(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^(){};]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attribute>(?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")',
    re.S,
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.pad = False
        self.macro = False

    def outputs(self):
        return {pin for pin, direction in self.directions.items() if direction in ("output", "inout")}


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_input(path, "Liberty file") as stream:
            text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                group = match.group("group")
                name = match.group("args").strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif cell and group in ("ff", "latch", "statetable"):
                    cell.sequential = True
                elif cell and group == "memory":
                    cell.macro = True
            elif match.group("close"):
                if not stack:
                    fail(f"{path}: unbalanced braces")
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
            elif match.group("attribute") and cell:
                key = match.group("key")
                value = match.group("value").strip().strip('"')
                group, name = stack[-1]
                # Pins of a bus take the bus's direction, and the netlist names the bus
                if group in ("pin", "bus") and stack[-2][0] == "cell":
                    if key == "direction":
                        cell.directions[name] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(name)
                    elif key == "function":
                        cell.functions[name] = value
                elif group == "cell":
                    if key == "pad_cell" and value == "true":
                        cell.pad = True
                    elif key == "is_macro_cell" and value == "true":
                        cell.macro = True
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
        if stack:
            fail(f"{path}: {len(stack)} groups left open")
    if not cells:
        fail("no cell in the Liberty files")
    return cells


# Netlist

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<punct>[()\[\]{},.;:])",
    re.S,
)


def verilog_tokens(text, path):
    """Tokens of a netlist, with the offset where each begins."""
    tokens = []
    starts = []
    position = 0
    match_at = VERILOG_TOKEN.match
    while position < len(text):
        match = match_at(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind:
            value = match.group(kind)
            tokens.append(value[1:] if kind == "escaped" else value)
            starts.append(position + len(match.group(0)) - len(match.group(0).lstrip()))
        position = match.end()
    return tokens, starts


class Netlist:
    def __init__(self):
        self.instances = {}
        self.input_ports = set()
        self.output_ports = set()
        self.driver = {}
        self.sinks = defaultdict(list)


def read_netlist(path, cells):
    with open_input(path, "netlist") as stream:
        text = stream.read()
    tokens, starts = verilog_tokens(text, path)
    netlist = Netlist()
    vectors = {}
    position = 0

    def where():
        return f"{path}:{text.count(chr(10), 0, starts[min(position, len(starts) - 1)]) + 1}"

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{where()}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def bit_range():
        if peek() != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expression():
        if peek() == "{":
            take("{")
            nets = []
            while True:
                nets.extend(expression())
                if take() == "}":
                    return nets
        token = take()
        if re.fullmatch(r"\d+'.*", token):
            return [None] * int(token.split("'")[0])
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            return [f"{token}[{index}]"]
        if token in vectors:
            high, low = vectors[token]
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return [token]

    take("module")
    module = take()
    take("(")
    while take() != ")":
        pass
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = bit_range()
            while True:
                name = take()
                if width is not None:
                    vectors[name] = width
                bits = [name] if width is None else [
                    f"{name}[{index}]" for index in range(min(width), max(width) + 1)]
                if token == "input":
                    netlist.input_ports.update(bits)
                elif token in ("output", "inout"):
                    netlist.output_ports.update(bits)
                if take() == ";":
                    break
            continue
        cell_name = token
        if cell_name in ("assign", "module", "reg", "always", "initial", "parameter", "localparam"):
            position -= 1
            fail(f"{where()}: unexpected '{cell_name}' in a flat netlist")
        if cell_name not in cells:
            position -= 1
            fail(f"{where()}: cell {cell_name} is in no Liberty file")
        cell = cells[cell_name]
        instance = take()
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            nets = [] if peek() == ")" else expression()
            take(")")
            if pin not in cell.directions:
                fail(f"{where()}: {instance} ({cell_name}) has no pin {pin} in the Liberty files")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if instance in netlist.instances:
            fail(f"{where()}: instance {instance} appears twice")
        netlist.instances[instance] = (cell_name, pins)
    if position != len(tokens):
        fail(f"{path}: {len(tokens) - position} tokens after endmodule of {module}; one flat module is expected")

    for instance, (cell_name, pins) in netlist.instances.items():
        directions = cells[cell_name].directions
        for pin, net in pins.items():
            if net is None:
                continue
            if directions[pin.split("[")[0]] in ("output", "inout"):
                if net in netlist.driver:
                    fail(f"{path}: net {net} has two drivers, {netlist.driver[net][0]} and {instance}")
                netlist.driver[net] = (instance, pin)
            else:
                netlist.sinks[net].append((instance, pin))
    return netlist


# Sign-off outputs

def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open_input(path, "instance report") as stream:
        first = stream.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed figures {fields[2:]}")
            # The timer adds in single precision
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                fail(f"{path}:{number}: {fields[0]}: internal, switching and leakage do not add up to its total")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], total * 1e3)
    if not rows:
        fail(f"{path}: no instance")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>(?:[^)\\]|\\.)+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def read_activity(path):
    activity = {}
    trailer = []
    with open_input(path, "activity file") as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if trailer:
                if "::so::activity(" in line and line.lstrip().startswith("set "):
                    fail(f"{path}:{number}: activity set after the code that applies it")
                trailer.append(line)
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                # The file ends with the Tcl that applies the figures, which holds no figure
                if line.startswith("foreach ") and activity:
                    trailer.append(line)
                    continue
                fail(f"{path}:{number}: unparsed line {line[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group("name"))
            try:
                rate, duty = float(match.group("rate")), float(match.group("duty"))
            except ValueError:
                fail(f"{path}:{number}: unparsed figures {match.group('rate')} {match.group('duty')}")
            if rate < 0 or not 0 <= duty <= 1:
                fail(f"{path}:{number}: rate {rate} or duty {duty} out of range")
            activity[name] = rate
    if not activity:
        fail(f"{path}: no activity")
    if trailer and "".join(trailer).count("{") != "".join(trailer).count("}"):
        fail(f"{path}: the closing code has unbalanced braces")
    return activity


def read_figures(path):
    with open_input(path, "sign-off report") as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    figures = report.get("figures", {})
    needed = ["power_mw", "period_ns"] + [figure for _, figure, _ in CLASSES]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return report.get("name", "?"), figures


CLOCK_SOURCE = re.compile(r"^create_(?:generated_)?clock\b.*\[get_(ports|pins)\s+\{?([^}\]]+?)\}?\]\s*$")


def read_clock_sources(path):
    sources = []
    with open_input(path, "constraints") as stream:
        for line in stream:
            line = line.strip()
            if not line.startswith("create_"):
                continue
            match = CLOCK_SOURCE.match(line)
            if not match:
                fail(f"{path}: unparsed clock {line[:80]!r}")
            for name in match.group(2).split():
                sources.append((match.group(1), name.replace("\\", "")))
    if not sources:
        fail(f"{path}: no clock")
    return sources


def read_def_components(path):
    components = set()
    with open_input(path, "DEF") as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                components.add(line.split()[1].replace("\\", ""))
    fail(f"{path}: no COMPONENTS section")


# Clock network

def trace_clocks(netlist, cells, sources):
    """Nets that carry a clock, from the clock sources forward to the register pins."""
    clock_nets = set()
    pending = []
    for kind, name in sources:
        if kind == "ports":
            if name in netlist.input_ports:
                pending.append(name)
            elif name not in netlist.output_ports:
                fail(f"clock port {name} is not a port of the netlist")
        else:
            instance, _, pin = name.rpartition("/")
            entry = netlist.instances.get(instance)
            if not entry or pin not in entry[1]:
                fail(f"clock pin {name} is not in the netlist")
            pending.append(entry[1][pin])
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in netlist.sinks.get(net, ()):
            cell = cells[netlist.instances[instance][0]]
            if cell.macro or (cell.sequential and not cell.clock_gate):
                continue
            if cell.clock_gate and pin not in cell.clock_pins:
                continue
            # Input pads pass the clock from the pin to the core
            for output, out_net in netlist.instances[instance][1].items():
                if out_net and output.split("[")[0] in cell.outputs():
                    pending.append(out_net)
    return clock_nets


def class_of(instance, netlist, cells, clock_nets):
    """The sign-off's class: SRAM, pad, clock, register or logic, in that order."""
    cell_name, pins = netlist.instances[instance]
    cell = cells[cell_name]
    if cell.macro:
        return "macro"
    if cell.pad:
        return "pad"
    outputs = cell.outputs()
    driven = [net for pin, net in pins.items() if pin.split("[")[0] in outputs]
    driven = [net for net in driven if net is not None]
    if driven and all(net in clock_nets for net in driven):
        return "clock"
    if cell.sequential:
        return "sequential"
    return "combinational"


def unit_of_name(instance):
    match = UNIT_NAME.match(instance)
    return match.group(1) if match else None


def register_name(instance):
    local = instance.split(".", 2)[2] if UNIT_NAME.match(instance) else instance
    return BIT_INDEX.sub("[*]", CELL_SUFFIX.sub("", local))


class Design:
    """The netlist with each instance's class, unit and clock."""

    def __init__(self, netlist, cells, clock_nets):
        self.netlist = netlist
        self.cells = cells
        self.clock_nets = clock_nets
        self.klass = {name: class_of(name, netlist, cells, clock_nets) for name in netlist.instances}
        self.below = None

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def output_nets(self, instance):
        outputs = self.cell(instance).outputs()
        return [net for pin, net in self.netlist.instances[instance][1].items()
                if net is not None and pin.split("[")[0] in outputs]

    def input_nets(self, instance):
        outputs = self.cell(instance).outputs()
        return [net for pin, net in self.netlist.instances[instance][1].items()
                if net is not None and pin.split("[")[0] not in outputs]

    # Clock tree
    def clock_sinks(self):
        """Register and SRAM clock pins below each clock-network instance, by unit."""
        if self.below is not None:
            return self.below
        below = {}
        order = []
        state = {}
        for start in self.netlist.instances:
            if self.klass[start] != "clock" or start in state:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    order.append(instance)
                    state[instance] = 2
                    continue
                if state.get(instance):
                    continue
                state[instance] = 1
                stack.append((instance, True))
                for net in self.output_nets(instance):
                    for sink, _ in self.netlist.sinks.get(net, ()):
                        if self.klass[sink] == "clock" and not state.get(sink):
                            stack.append((sink, False))
        for instance in order:
            counts = Counter()
            for net in self.output_nets(instance):
                for sink, pin in self.netlist.sinks.get(net, ()):
                    if self.klass[sink] == "clock":
                        counts.update(below.get(sink, {}))
                    elif pin in self.cell(sink).clock_pins:
                        counts[unit_of_name(sink) or "top"] += 1
            below[instance] = counts
        self.below = below
        return below

    def clock_label(self, register, clock_pin):
        """The gate or free clock behind a register's clock pin, with its polarity, and whether it is a gate."""
        net = self.netlist.instances[register][1].get(clock_pin)
        inverted = False
        while True:
            polarity = ", inverted" if inverted else ""
            if net is None:
                fail(f"{register}: clock pin {clock_pin} is not connected")
            if net in self.netlist.input_ports:
                return net + polarity, False
            if net not in self.clock_nets:
                fail(f"{register}: net {net} on its clock path carries no clock")
            instance, pin = self.netlist.driver[net]
            cell = self.cell(instance)
            if cell.clock_gate:
                return re.sub(r"^u_core\.|\.u_cell$", "", instance) + polarity, True
            clocked = [(input_pin, input_net) for input_pin, input_net in self.netlist.instances[instance][1].items()
                       if input_net in self.clock_nets and input_pin.split("[")[0] not in cell.outputs()]
            if len(clocked) != 1:
                fail(f"{register}: {len(clocked)} clocks meet at {instance} on its clock path")
            input_pin, net = clocked[0]
            if re.sub(r"[()\s]", "", cell.functions.get(pin, "")) == f"!{input_pin}":
                inverted = not inverted

    # Logic
    def logic_units(self):
        """Unit of each logic cell: that of the registers its output reaches in the fewest cells."""
        netlist = self.netlist
        tree_unit = {}
        for instance, counts in self.clock_sinks().items():
            tree_unit[instance] = max(sorted(counts), key=counts.get) if counts else None
        endpoint_unit = {}
        for instance, klass in self.klass.items():
            if klass in ("sequential", "macro") or self.cell(instance).clock_gate:
                endpoint_unit[instance] = unit_of_name(instance)
            elif klass == "clock":
                endpoint_unit[instance] = tree_unit.get(instance)
            elif klass == "pad":
                endpoint_unit[instance] = None

        reach = {}
        logic = [name for name, klass in self.klass.items() if klass == "combinational"]
        for start in logic:
            if start in reach:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                instance, done = stack.pop()
                if instance in reach:
                    continue
                if not done:
                    if instance in active:
                        fail(f"combinational loop through {instance}")
                    active.add(instance)
                    stack.append((instance, True))
                    for net in self.output_nets(instance):
                        for sink, _ in netlist.sinks.get(net, ()):
                            if sink not in endpoint_unit and sink not in reach:
                                stack.append((sink, False))
                    continue
                active.discard(instance)
                candidates = []
                for net in self.output_nets(instance):
                    for sink, _ in netlist.sinks.get(net, ()):
                        if sink in endpoint_unit:
                            if endpoint_unit[sink]:
                                candidates.append((0, endpoint_unit[sink]))
                        elif reach.get(sink) and reach[sink][1]:
                            candidates.append((reach[sink][0] + 1, reach[sink][1]))
                if candidates:
                    depth = min(depth for depth, _ in candidates)
                    votes = Counter(unit for d, unit in candidates if d == depth)
                    best = max(votes.values())
                    reach[instance] = (depth, min(unit for unit, count in votes.items() if count == best))
                else:
                    reach[instance] = (0, None)

        # Cells that reach no unit (such as the laser pads' drivers) take the unit of what drives them
        units = {instance: reach[instance][1] for instance in logic}
        changed = True
        while changed:
            changed = False
            for instance in logic:
                if units[instance]:
                    continue
                votes = Counter()
                for net in self.input_nets(instance):
                    driver = netlist.driver.get(net)
                    if not driver:
                        continue
                    source = driver[0]
                    unit = units.get(source) if source in units else endpoint_unit.get(source)
                    if unit:
                        votes[unit] += 1
                if votes:
                    best = max(votes.values())
                    units[instance] = min(unit for unit, count in votes.items() if count == best)
                    changed = True
        return {instance: unit or "top" for instance, unit in units.items()}, tree_unit


# Analysis

class Group:
    def __init__(self):
        self.flops = 0
        self.power = 0.0
        self.clock_rate = 0.0
        self.data_rate = 0.0
        self.idle_edges = 0.0

    def add(self, power, clock_rate, data_rate):
        self.flops += 1
        self.power += power
        self.clock_rate += clock_rate
        self.data_rate += data_rate
        self.idle_edges += max(clock_rate / 2 - data_rate, 0.0)

    def changes_per_edge(self):
        return self.data_rate / (self.clock_rate / 2) if self.clock_rate else 0.0


def pin_rate(activity, instance, pin):
    name = f"{instance}.{pin}"
    if name not in activity:
        fail(f"activity file has no rate for {name}")
    return activity[name]


def analyse(arguments):
    cells = read_liberty(arguments.liberty)
    netlist = read_netlist(arguments.netlist, cells)
    rows = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    configuration, figures = read_figures(os.path.join(arguments.signoff, "report.json"))
    sources = read_clock_sources(arguments.sdc or os.path.join(arguments.signoff, "power", "mode.sdc"))

    # Instances of the report against the layout
    missing = [name for name in netlist.instances if name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances are not in the instance report, such as {missing[0]}")
    physical = {name: power for name, (cell, power) in rows.items() if name not in netlist.instances}
    for name, power in physical.items():
        cell = cells.get(rows[name][0])
        if power and (cell is None or cell.outputs()):
            fail(f"{name} ({rows[name][0]}) takes {power:.3g} mW but is not in the netlist")
    if arguments.def_file:
        components = read_def_components(arguments.def_file)
        if components != set(rows):
            extra = sorted(components - set(rows))[:1] + sorted(set(rows) - components)[:1]
            fail(f"the DEF's components and the instance report differ "
                 f"({len(components - set(rows))} only in the DEF, {len(set(rows) - components)} only in the report, "
                 f"such as {extra[0]})")

    clock_nets = trace_clocks(netlist, cells, sources)
    design = Design(netlist, cells, clock_nets)

    # Classes, with decap and antenna cells in logic as the sign-off counts them
    class_power = Counter()
    class_count = Counter()
    for name, klass in design.klass.items():
        class_power[klass] += rows[name][1]
        class_count[klass] += 1
    for name, power in physical.items():
        if power:
            class_power["combinational"] += power
            class_count["combinational"] += 1
    total = sum(power for _, power in rows.values())
    problems = []
    if abs(total - figures["power_mw"]) > TOLERANCE_MW * max(1.0, figures["power_mw"]):
        problems.append(f"power_mw: instances add up to {total:.6f} mW, the sign-off gives {figures['power_mw']:.6f} mW")
    for klass, figure, _ in CLASSES:
        if abs(class_power[klass] - figures[figure]) > TOLERANCE_MW * max(1.0, figures[figure]):
            problems.append(f"{figure}: {klass} instances add up to {class_power[klass]:.6f} mW, "
                            f"the sign-off gives {figures[figure]:.6f} mW")
    if problems:
        fail("figures do not add up:\n  " + "\n  ".join(problems))

    # Units
    logic_unit, _ = design.logic_units()
    below = design.clock_sinks()
    units = defaultdict(Counter)
    for name, klass in design.klass.items():
        power = rows[name][1]
        if klass == "sequential":
            unit = unit_of_name(name) or "top"
            units[unit]["flops"] += 1
            units[unit]["registers"] += power
        elif klass == "macro":
            units[unit_of_name(name) or "top"]["srams"] += power
        elif klass == "combinational":
            units[logic_unit[name]]["logic"] += power
        elif klass == "clock":
            counts = below.get(name, Counter())
            if design.cell(name).clock_gate:
                units[unit_of_name(name) or "top"]["gates"] += 1
            pins = sum(counts.values())
            # A clock buffer that feeds no register pin, such as one driving a pad, goes to the chip's top
            if not pins:
                units["top"]["clock_own"] += power
            elif len(counts) == 1:
                units[next(iter(counts))]["clock_own"] += power
            else:
                for unit, count in counts.items():
                    units[unit]["clock_shared"] += power * count / pins
    decap = sum(power for power in physical.values())
    core = figures["power_mw"] - figures["pad_power_mw"]
    unit_total = sum(values[key] for values in units.values()
                     for key in ("registers", "logic", "clock_own", "clock_shared", "srams")) + decap
    if abs(unit_total - core) > TOLERANCE_MW * max(1.0, core):
        fail(f"figures do not add up: units add up to {unit_total:.6f} mW, the core takes {core:.6f} mW")

    # Register groups and clock nets
    frequency = 1e9 / figures["period_ns"]
    groups = defaultdict(Group)
    clocks = defaultdict(Group)
    clock_unit = {}
    full_rate = Group()
    samples = []
    gated_flops = 0
    for name, klass in design.klass.items():
        if klass != "sequential":
            continue
        cell = design.cell(name)
        if len(cell.clock_pins) != 1:
            fail(f"{name} ({cell.name}) has {len(cell.clock_pins)} clock pins")
        clock_pin = next(iter(cell.clock_pins))
        label, gated = design.clock_label(name, clock_pin)
        gated_flops += gated
        clock_rate = pin_rate(activity, name, clock_pin)
        data_rate = max(pin_rate(activity, name, pin) for pin in cell.outputs())
        power = rows[name][1]
        unit = unit_of_name(name) or "top"
        groups[(unit, register_name(name), label)].add(power, clock_rate, data_rate)
        clocks[label].add(power, clock_rate, data_rate)
        clock_unit.setdefault(label, set()).add(unit)
        units[unit]["idle_edges"] += max(clock_rate / 2 - data_rate, 0.0)
        samples.append((clock_rate / 2 / frequency, data_rate / frequency, power * 1e3))
        if clock_rate / 2 >= 0.99 * frequency:
            full_rate.add(power, clock_rate, data_rate)

    return {
        "configuration": configuration,
        "figures": figures,
        "core": core,
        "class_power": class_power,
        "class_count": class_count,
        "units": units,
        "decap": decap,
        "decap_count": sum(1 for power in physical.values() if power),
        "groups": groups,
        "clocks": clocks,
        "clock_unit": clock_unit,
        "full_rate": full_rate,
        "flop_fit": least_squares(samples),
        "frequency": frequency,
        "gated": gated_flops,
    }


def least_squares(samples):
    """Flop power in uW as a constant, a part per edge and a part per data change, each at the full rate."""
    matrix = [[0.0] * 4 for _ in range(3)]
    for edges, changes, power in samples:
        terms = (1.0, edges, changes)
        for row in range(3):
            for column in range(3):
                matrix[row][column] += terms[row] * terms[column]
            matrix[row][3] += terms[row] * power
    for pivot in range(3):
        best = max(range(pivot, 3), key=lambda row: abs(matrix[row][pivot]))
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        if abs(matrix[pivot][pivot]) < 1e-12:
            return None
        for row in range(3):
            if row != pivot:
                factor = matrix[row][pivot] / matrix[pivot][pivot]
                matrix[row] = [value - factor * lead for value, lead in zip(matrix[row], matrix[pivot])]
    return [matrix[row][3] / matrix[row][row] for row in range(3)]


# Tables

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def mega(value):
    return f"{value / 1e6:.2f}"


def saving_mw(group, result, idle_uw):
    return group.idle_edges / result["frequency"] * idle_uw * 1e-3


def generated_part(result, arguments):
    figures = result["figures"]
    core = result["core"]
    out = []
    out.append(f".. Generated by scripts/power_record.py from the sign-off {result['configuration']} and the netlist "
               f"{os.path.basename(arguments.netlist)} of run {arguments.run}.")
    out.append(".. Rebuild it with make power-record, never by hand.")
    out.append("")

    out.append("Power by class")
    out.append("--------------")
    out.append("")
    out.append(f"Sign-off {result['configuration']}, typical corner, workload of "
               f"{figures.get('workload_ns', 0) / 1e3:.1f} us: {figures['power_mw']:.3f} mW in all, "
               f"{core:.3f} mW in the core.")
    out.append("")
    rows = []
    for klass, figure, title in CLASSES:
        share = f"{100 * result['class_power'][klass] / core:.1f}" if klass != "pad" else "-"
        rows.append([title, result["class_count"][klass], mw(result["class_power"][klass]), mw(figures[figure]), share])
    rows.append(["Core (all less pads)", "-", mw(core), mw(figures["power_mw"] - figures["pad_power_mw"]), "100.0"])
    rows.append(["Chip", "-", mw(sum(result["class_power"].values())), mw(figures["power_mw"]), "-"])
    out.append(table(["Class", "Instances", "Power (mW)", "Sign-off (mW)", "Core (%)"], rows))
    out.append("")
    if result["decap_count"]:
        out.append(f"Logic includes {result['decap_count']} decap and antenna cells ({result['decap'] * 1e3:.1f} uW), "
                   "which are in the layout but not in the netlist.")
        out.append("")

    out.append("Power by unit")
    out.append("-------------")
    out.append("")
    rows = []
    units = result["units"]
    order = sorted(units, key=lambda unit: -sum(units[unit][key] for key in
                                                ("registers", "logic", "clock_own", "clock_shared", "srams")))
    sums = Counter()
    for unit in order:
        values = units[unit]
        total = sum(values[key] for key in ("registers", "logic", "clock_own", "clock_shared", "srams"))
        sums.update(values)
        sums["total"] += total
        rows.append([unit, values["flops"], values["gates"], mw(values["registers"]), mw(values["logic"]),
                     mw(values["clock_own"]), mw(values["clock_shared"]), mw(values["srams"]), mw(total),
                     mw(values["idle_edges"] / result["frequency"] * arguments.idle_uw * 1e-3)])
    if result["decap"]:
        rows.append(["decap and antenna", 0, 0, mw(0), mw(result["decap"]), mw(0), mw(0), mw(0), mw(result["decap"]),
                     mw(0)])
        sums["logic"] += result["decap"]
        sums["total"] += result["decap"]
    rows.append(["core", sums["flops"], sums["gates"], mw(sums["registers"]), mw(sums["logic"]),
                 mw(sums["clock_own"]), mw(sums["clock_shared"]), mw(sums["srams"]), mw(sums["total"]),
                 mw(sums["idle_edges"] / result["frequency"] * arguments.idle_uw * 1e-3)])
    out.append("Power in mW:")
    out.append("")
    out.append(table(["Unit", "Flops", "Gates", "Registers", "Logic", "Own tree", "Shared tree", "SRAMs", "Total",
                      "Idle edges"], rows))
    out.append("")
    shared = sums["clock_shared"]
    out.append(f"Of the clock network, {mw(sums['clock_own'])} mW is in subtrees that feed one unit alone and "
               f"{mw(shared)} mW in buffers shared by several units, which is split by the clock pins that each "
               "unit has below them. Idle edges is the part of the registers' power that a gate opened only "
               "on a data change would save.")
    out.append("")

    out.append("Power by clock")
    out.append("--------------")
    out.append("")
    full = result["full_rate"]
    out.append(f"{full.flops} flops are clocked on every {result['frequency'] / 1e6:.0f} MHz edge "
               f"({mw(full.power)} mW) and {result['gated']} are behind a clock gate.")
    out.append("")
    rows = []
    for label, group in sorted(result["clocks"].items(), key=lambda item: -item[1].power):
        names = sorted(result["clock_unit"][label])
        units_text = ", ".join(names) if len(names) <= 3 else f"{len(names)} units"
        rows.append([label, units_text, group.flops, mw(group.power),
                     mega(group.clock_rate / group.flops), f"{group.changes_per_edge():.4f}"])
    out.append(table(["Clock or gate", "Units", "Flops", "Power (mW)", "Clock toggles (M/s)", "Changes per edge"],
                     rows))
    out.append("")
    fit = result["flop_fit"]
    if fit:
        out.append(f"A least-squares fit over all {len(result['groups']) and sum(g.flops for g in result['groups'].values())} "
                   f"flops gives {fit[1]:.2f} uW for a flop clocked on every edge, {fit[2]:.2f} uW more "
                   f"if its data also changed on every edge, and {fit[0]:.2f} uW for a flop that is never clocked.")
        out.append("")

    out.append("Register groups")
    out.append("---------------")
    out.append("")
    ranked = sorted(result["groups"].items(), key=lambda item: (-saving_mw(item[1], result, arguments.idle_uw),
                                                                 -item[1].power, item[0]))
    out.append(f"The groups are ranked by the power of their idle clock edges, {arguments.idle_uw} uW for a flop "
               "clocked on every edge with no data change, and the rates are per flop. "
               f"The first {arguments.top} of {len(ranked)}:")
    out.append("")
    out.append(group_table(ranked[:arguments.top], result, arguments))
    out.append("")

    out.append("Candidates outside the planned units")
    out.append("------------------------------------")
    out.append("")
    candidates = [(key, group) for key, group in ranked
                  if key[0] not in arguments.planned_unit and not keep_free(key, arguments)
                  and saving_mw(group, result, arguments.idle_uw) * 1e3 >= arguments.candidate_uw]
    saving = sum(saving_mw(group, result, arguments.idle_uw) for _, group in candidates)
    left_out = f", leaving out {', '.join(arguments.keep_free)}" if arguments.keep_free else ""
    out.append(f"Groups outside {', '.join(arguments.planned_unit)} whose idle edges take at least "
               f"{arguments.candidate_uw:g} uW, {mw(saving)} mW in all{left_out}:")
    out.append("")
    out.append(group_table(candidates, result, arguments))
    out.append("")
    out.append(".. End of the generated part.")
    lines = []
    for line in out:
        prose = line and not line.startswith(("..", "=", "-")) and "  " not in line
        lines.extend(textwrap.wrap(line, 78) if prose and len(line) > 78 else [line])
    return "\n".join(lines) + "\n", ranked


def keep_free(key, arguments):
    name = f"{key[0]}.{key[1]}"
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in arguments.keep_free)


def group_table(items, result, arguments):
    rows = []
    for (unit, register, label), group in items:
        rows.append([unit, register, label, group.flops, mw(group.power), mega(group.clock_rate / group.flops),
                     mega(group.data_rate / group.flops), f"{group.changes_per_edge():.4f}",
                     mw(saving_mw(group, result, arguments.idle_uw))])
    return table(["Unit", "Register", "Clock or gate", "Flops", "Power (mW)", "Clock toggles (M/s)",
                  "Q toggles (M/s)", "Changes per edge", "Idle edges (mW)"], rows)


def write_groups(path, ranked, result, arguments):
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("unit\tregister\tclock\tflops\tpower_mw\tclock_toggles_per_s\tq_toggles_per_s"
                     "\tchanges_per_edge\tidle_edges_mw\n")
        for (unit, register, label), group in ranked:
            stream.write(f"{unit}\t{register}\t{label}\t{group.flops}\t{group.power:.6f}"
                         f"\t{group.clock_rate / group.flops:.6g}\t{group.data_rate / group.flops:.6g}"
                         f"\t{group.changes_per_edge():.6f}\t{saving_mw(group, result, arguments.idle_uw):.6f}\n")


BEGIN_MARK = ".. Generated by scripts/power_record.py"
END_MARK = ".. End of the generated part."


def write_record(path, text):
    """Replace the generated part of the record, or write it alone when the record is new."""
    if os.path.exists(path):
        with open(path, encoding="utf-8") as stream:
            old = stream.read()
        start = old.find(BEGIN_MARK)
        end = old.find(END_MARK)
        if start < 0 or end < start:
            fail(f"{path} has no generated part to replace")
        text = old[:start] + text + old[end + len(END_MARK) + 1:]
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder")
    parser.add_argument("--netlist", required=True, help="final netlist of the signed-off layout")
    parser.add_argument("--def", dest="def_file", help="final DEF, whose components the report must match")
    parser.add_argument("--sdc", help="constraints with the clocks (default: the sign-off's power mode)")
    parser.add_argument("--liberty", nargs="+", required=True, help="the typical corner's Liberty files")
    parser.add_argument("--run", required=True, help="name of the run, for the record")
    parser.add_argument("--out", required=True, help="record whose generated part is rewritten")
    parser.add_argument("--groups", help="every register group as a table with tabs")
    parser.add_argument("--planned-unit", nargs="*", default=[], help="units whose gating is already planned")
    parser.add_argument("--keep-free", nargs="*", default=[], help="UNIT.REGISTER patterns that are never gated")
    parser.add_argument("--idle-uw", type=float, default=4.3, help="power of a flop clocked on every edge, idle")
    parser.add_argument("--candidate-uw", type=float, default=30.0, help="smallest idle power of a candidate")
    parser.add_argument("--top", type=int, default=25)
    arguments = parser.parse_args()
    try:
        result = analyse(arguments)
        text, ranked = generated_part(result, arguments)
        write_record(arguments.out, text)
        if arguments.groups:
            write_groups(arguments.groups, ranked, result, arguments)
    except (RecordError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  power record: {error}", file=sys.stderr)
        return 1
    print(f"PASS  power record: {len(result['groups'])} register groups, classes and units add up to "
          f"{result['figures']['power_mw']:.3f} mW ({result['core']:.3f} mW in the core), written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
