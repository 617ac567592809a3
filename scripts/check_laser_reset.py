"""Reset paths of the laser group's flops in a gate netlist: rst_n must reach them only through clk_core flops.

Usage: $PYTHON_EXE scripts/check_laser_reset.py NETLIST --liberty LIB.. [--hold PORT=VALUE]..
"""

import argparse
import itertools
import re
import sys

NAME = "laser_reset"
passed = 0
failed = 0

# las_clk_q and the 25 pad flops, by the net on their Q pin
TARGET = re.compile(r"u_core\.u_laser_out\.(las_clk_q|las_valid_q|las_data_q\[\d+\])$")
TARGET_COUNT = 26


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


# Liberty: pin directions and functions, and which cells hold state
class Cell:
    def __init__(self):
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.next_state = None
        self.sequential = False


def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail_now("liberty", f"{path} could not be read ({error.strerror})")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    pins = []
    for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]+)\s*;", text):
        if token.group(1):
            group = token.group(1)
            argument = token.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(argument, Cell())
            elif group in ("pin", "bus") and cell is not None and stack.count("pin") + stack.count("bus") == 1:
                pins = [name.strip().strip('"') for name in argument.split(",")]
            elif group in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory") and cell is not None:
                cell.sequential = True
        elif token.group(0) == "}":
            if not stack:
                fail_now("liberty", f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                pins = []
        elif cell is not None:
            key = token.group(3)
            value = token.group(4).strip().strip('"')
            inside_pin = pins and stack and stack[-1] in ("pin", "bus")
            if key == "direction" and inside_pin:
                for pin in pins:
                    cell.direction[pin] = value
            elif key == "function" and inside_pin:
                for pin in pins:
                    cell.function[pin] = value
            elif key == "clock" and inside_pin and value == "true":
                cell.clock_pins.update(pins)
            elif key in ("clear", "preset") and stack and stack[-1] in ("ff", "latch"):
                cell.async_pins.update(re.findall(r"[A-Za-z_]\w*", value))
            elif key in ("clocked_on", "enable") and stack and stack[-1] in ("ff", "latch"):
                cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
            elif key in ("next_state", "data_in") and stack and stack[-1] in ("ff", "latch"):
                cell.next_state = value


# Liberty functions in three-valued logic (None is unknown)
def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&|+^]|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            take()
        elif token == "!":
            value = invert(primary())
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values.get(token)
        while peek() == "'":
            take()
            value = invert(value)
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            other = primary()
            value = 0 if 0 in (value, other) else (None if None in (value, other) else 1)
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = None if None in (value, other) else value ^ other
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            other = exclusive()
            value = 1 if 1 in (value, other) else (None if None in (value, other) else 0)
        return value

    return either()


def invert(value):
    return None if value is None else 1 - value


# Gate netlist: every instance's pins and nets, and each net's driver
def read_netlist(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail_now("netlist", f"{path} could not be read ({error.strerror})")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    identifier = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
    instances = {}
    drivers = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            body = re.sub(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", r"[\1:\2]", words[1])
            match = re.match(r"(\[(\d+):(\d+)\]\s*)?(.*)", body)
            for name in match.group(4).split(","):
                name = name.strip()
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if words[0] in ("module", "endmodule", "wire", "reg", "supply0", "supply1") or words[0].startswith("endmodule"):
            continue
        if words[0] == "assign":
            match = re.match(rf"assign\s+({identifier})\s*=\s*({identifier}|1'b[01])$", statement)
            if not match:
                fail_now("netlist", f"unparsed assignment: {statement[:80]}")
            drivers[plain(match.group(1))] = ("assign", plain(match.group(2)))
            continue
        match = re.match(rf"(\S+)\s+({identifier})\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail_now("netlist", f"unparsed statement: {statement[:80]}")
        cell_name, instance = match.group(1), plain(match.group(2))
        if cell_name not in cells:
            fail_now("netlist", f"cell {cell_name} of {instance} is in no Liberty file given")
        cell = cells[cell_name]
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            nets = [plain(net) for net in re.findall(rf"{identifier}|1'b[01]", expression)]
            pins[pin] = nets
            if cell.direction.get(pin) == "output":
                for net in nets:
                    drivers[net] = (instance, pin)
        instances[instance] = (cell_name, pins)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    return instances, drivers, ports


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Constants of the held ports and tie cells, carried through the logic
def constants(instances, drivers, cells, held):
    value = {net: level for net, level in held.items()}
    value["1'b0"] = 0
    value["1'b1"] = 1
    loads = {}
    for instance, (cell_name, pins) in instances.items():
        for pin, nets in pins.items():
            if cells[cell_name].direction.get(pin) == "input":
                for net in nets:
                    loads.setdefault(net, []).append(instance)
    work = list(value)
    for instance, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        if not cell.sequential and all(cell.direction.get(pin) != "input" for pin in pins):
            work.extend(settle(instance, cell, pins, value))
    for net, (source, pin) in drivers.items():
        if source == "assign" and pin in value:
            value[net] = value[pin]
    while work:
        net = work.pop()
        for instance in loads.get(net, []):
            cell_name, pins = instances[instance]
            if not cells[cell_name].sequential:
                work.extend(settle(instance, cells[cell_name], pins, value))
    return value


def settle(instance, cell, pins, value):
    changed = []
    for pin, nets in pins.items():
        if cell.direction.get(pin) != "output" or pin not in cell.function or len(nets) != 1 or nets[0] in value:
            continue
        levels = {name: value.get(pins[name][0]) for name in pins if len(pins[name]) == 1}
        result = evaluate(cell.function[pin], levels)
        if result is None:
            result = fixed(cell.function[pin], levels)
        if result is not None:
            value[nets[0]] = result
            changed.append(nets[0])
    return changed


def fixed(function, levels):
    free = [name for name in set(re.findall(r"[A-Za-z_]\w*", function)) if levels.get(name) is None]
    results = set()
    for choice in itertools.product((0, 1), repeat=len(free)):
        results.add(evaluate(function, {**levels, **dict(zip(free, choice))}))
        if len(results) > 1:
            return None
    return results.pop()


def sensitive_inputs(function, pins, value):
    """Inputs of a function that can still change it under the constants."""
    levels = {name: value.get(pins[name][0]) for name in pins if len(pins[name]) == 1}
    names = set(re.findall(r"[A-Za-z_]\w*", function))
    inputs = []
    for name in names:
        if levels.get(name) is not None:
            continue
        others = [other for other in names if other != name and levels.get(other) is None]
        for choice in itertools.product((0, 1), repeat=len(others)):
            setting = {**levels, **dict(zip(others, choice))}
            if evaluate(function, {**setting, name: 0}) != evaluate(function, {**setting, name: 1}):
                inputs.append(name)
                break
    return inputs


# Combinational fan-in of a net, up to ports and the outputs of flops and macros
def cone(net, instances, drivers, cells, value):
    ports = set()
    registers = set()
    seen = set()
    work = [net]
    while work:
        net = work.pop()
        if net in seen or net in value:
            continue
        seen.add(net)
        source = drivers.get(net)
        if source is None:
            continue
        if source[0] == "port":
            ports.add(source[1])
            continue
        if source[0] == "assign":
            work.append(source[1])
            continue
        instance, pin = source
        cell_name, pins = instances[instance]
        cell = cells[cell_name]
        if cell.sequential or pin not in cell.function:
            registers.add(instance)
            continue
        for name in sensitive_inputs(cell.function[pin], pins, value):
            work.extend(pins.get(name, []))
    return ports, registers


def clock_source(instance, instances, drivers, cells, value):
    """Port that clocks a flop, through buffers and clock gates."""
    cell_name, pins = instances[instance]
    clock_pins = [pin for pin in cells[cell_name].clock_pins if pin in pins]
    if not clock_pins:
        return None
    net = pins[clock_pins[0]][0]
    for _ in range(200):
        source = drivers.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        if source[0] == "assign":
            net = source[1]
            continue
        driver, pin = source
        driver_cell_name, driver_pins = instances[driver]
        driver_cell = cells[driver_cell_name]
        inputs = [name for name in driver_cell.clock_pins if name in driver_pins]
        if not inputs and pin in driver_cell.function:
            inputs = sensitive_inputs(driver_cell.function[pin], driver_pins, value)
        if len(inputs) != 1:
            return None
        net = driver_pins[inputs[0]][0]
    return None


def flop_inputs(cell, pins, value):
    """Data and asynchronous inputs of a flop that can act under the constants."""
    if cell.next_state:
        data = sensitive_inputs(cell.next_state, pins, value)
    else:
        data = [pin for pin in pins if cell.direction.get(pin) == "input" and pin not in cell.clock_pins
                and pin not in cell.async_pins]
    asynchronous = [pin for pin in cell.async_pins if pin in pins]
    return [(pin, False) for pin in sorted(data)] + [(pin, True) for pin in sorted(asynchronous)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, held in functional mode")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    instances, drivers, ports = read_netlist(arguments.netlist, cells)
    print(f"NOTE  {arguments.netlist}: {len(instances)} instances")

    # Functional mode
    held = {}
    for setting in arguments.hold:
        port, _, level = setting.partition("=")
        if port not in ports or level not in ("0", "1"):
            fail_now("hold", f"{setting} names no input port of the netlist or no level")
        held[port] = int(level)
    for port in (arguments.reset, arguments.clock):
        if ports.get(port) != "input":
            fail_now("ports", f"the netlist has no input port {port}")
    value = constants(instances, drivers, cells, held)

    # The laser group's flops
    targets = {}
    for instance, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        if not cell.sequential:
            continue
        for pin, nets in pins.items():
            if cell.direction.get(pin) == "output" and cell.function.get(pin) and len(nets) == 1 and TARGET.match(nets[0]):
                targets[nets[0]] = instance
    report(len(targets) == TARGET_COUNT, "flops", f"{len(targets)} of the laser group's {TARGET_COUNT} flops found")
    if not targets:
        finish()

    # Each flop: no rst_n on its asynchronous pins, nor through logic alone on its
    # other inputs, and every flop that passes rst_n on is clocked by clk_core
    checked = {}
    for name, instance in sorted(targets.items()):
        cell_name, pins = instances[instance]
        faults = []
        for pin, asynchronous in flop_inputs(cells[cell_name], pins, value):
            for net in pins[pin]:
                ports_reached, registers = cone(net, instances, drivers, cells, value)
                if arguments.reset in ports_reached:
                    kind = "asynchronous pin" if asynchronous else "input"
                    faults.append(f"{arguments.reset} reaches its {kind} {pin} through logic alone")
                for register in registers:
                    if register not in checked:
                        checked[register] = passing_flop(register, instances, drivers, cells, value, arguments)
                    if checked[register]:
                        faults.append(checked[register])
        report(not faults, name, "; ".join(sorted(set(faults))[:3]) if faults
               else f"{cell_name}, {arguments.reset} only through {arguments.clock} flops")
    finish()


def passing_flop(register, instances, drivers, cells, value, arguments):
    """A fault text if rst_n passes this flop other than on a clk_core edge."""
    cell_name, pins = instances[register]
    if not cells[cell_name].sequential:
        return ""
    for pin, asynchronous in flop_inputs(cells[cell_name], pins, value):
        for net in pins[pin]:
            if asynchronous and arguments.reset in cone(net, instances, drivers, cells, value)[0]:
                return f"{arguments.reset} reaches the asynchronous pin {pin} of {register}, which feeds it"
    if reaches(register, DEPTH, instances, drivers, cells, value, arguments.reset, {}):
        clock = clock_source(register, instances, drivers, cells, value)
        if clock != arguments.clock:
            return f"{arguments.reset} passes {register}, clocked by {clock or 'no port'}"
    return ""


# Flop stages searched behind a flop that feeds the laser group
DEPTH = 3


def reaches(register, depth, instances, drivers, cells, value, reset, memo):
    """True if the reset reaches any input of the flop within depth flop stages."""
    if (register, depth) in memo:
        return memo[(register, depth)]
    memo[(register, depth)] = False
    cell_name, pins = instances[register]
    found = False
    if cells[cell_name].sequential:
        for pin, _ in flop_inputs(cells[cell_name], pins, value):
            for net in pins[pin]:
                ports_reached, registers = cone(net, instances, drivers, cells, value)
                if reset in ports_reached:
                    found = True
                elif depth > 1:
                    found = any(reaches(other, depth - 1, instances, drivers, cells, value, reset, memo)
                                for other in registers)
                if found:
                    break
            if found:
                break
    memo[(register, depth)] = found
    return found


if __name__ == "__main__":
    main()
