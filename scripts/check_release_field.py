#!/usr/bin/env python3
# Holds each tie cell of the RELEASE field to its own read data register: scripts/check_release_field.py NETLIST
import argparse
import os
import re
import sys
from collections import defaultdict, deque

KIT_LIB = "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIB = "build/synth/macro/sky130_sram_2kbyte_1rw1r_32x512_8.lib"
FIELD = "u_register_file.u_release_field.bit_{}"
REGISTER = "u_register_file.rd_data[{}]"
FIRST_BIT = 24
WIDTH = 8


def fail(message):
    print(f"RELEASE FIELD FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(os.path.expandvars(path)) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY
# Pin directions of each cell, and whether every output is a plain function
# of the inputs. Flip-flops, latches, clock gates and macros are not.
def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    for match in token.finditer(read_text(path)):
        group, argument, attribute, value = match.groups()
        if group:
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(argument.strip().strip('"'), {"outputs": set(), "functions": set(), "state": False})
                pin = None
            elif group in ("pin", "bus") and cell is not None:
                pin = argument.strip().strip('"')
            elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory") and cell is not None:
                cell["state"] = True
        elif match.group(0) == "}":
            if not stack:
                fail(f"{path} closes a group that it never opened")
            if stack.pop() == "cell":
                cell = None
        elif cell is not None and stack[-1] in ("pin", "bus"):
            if attribute == "direction" and value.strip().strip('"') in ("output", "inout"):
                cell["outputs"].add(pin)
            elif attribute == "function":
                cell["functions"].add(pin)
    if not cells:
        fail(f"{path} holds no cell")
    for cell in cells.values():
        cell["combinational"] = not cell["state"] and bool(cell["outputs"]) and cell["outputs"] <= cell["functions"]
    return cells


# NETLIST
# One flat module of declarations, assignments and cell instances. Nets are
# named bit by bit, escaped or not, so that a bus connection and its bits
# meet. A statement of any other kind fails the check.
def net_name(text):
    return text.strip().lstrip("\\").strip()


def expand(text, widths, where):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"{where}: cannot read the concatenation {text[:60]}")
        nets = []
        for part in re.findall(r"\\\S+|[^,\s{}][^,{}]*", text[1:-1]):
            nets.extend(expand(part, widths, where))
        return nets
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", text):
        return [None]
    name = net_name(text)
    part = re.fullmatch(r"(\w+)\s*\[(\d+):(\d+)\]", name)
    if part:
        high, low = int(part[2]), int(part[3])
        step = -1 if high >= low else 1
        return [f"{part[1]}[{index}]" for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, cells):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    body = modules[0][2]
    widths = {}
    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
        if declaration:
            for name in declaration[4].split(","):
                if declaration[2] is not None:
                    widths[net_name(name)] = (int(declaration[2]), int(declaration[3]))
                if declaration[1] == "output":
                    instances[f"(port {net_name(name)})"] = ("(output port)", {"A": None})
            continue
        assign = re.fullmatch(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        if assign:
            aliases.append((assign[1], assign[2]))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        cell, name, connections = instance[1], net_name(instance[2]), instance[3]
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            pins[pin] = nets
        if cell not in cells:
            if any(nets.strip() for nets in pins.values()):
                fail(f"{path}: {name} is a {cell}, which no Liberty file given has")
            continue
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")

    # Output ports are loads of their own nets, and assignments join nets.
    resolved = {}
    for name, (cell, pins) in instances.items():
        if cell == "(output port)":
            port = name[len("(port "):-1]
            resolved[name] = (cell, {"A": expand(port, widths, path)})
        else:
            resolved[name] = (cell, {pin: expand(nets, widths, f"{path}: {name}.{pin}") for pin, nets in pins.items()})
    joined = {}

    def root(net):
        while joined.get(net, net) != net:
            net = joined[net]
        return net

    for left, right in aliases:
        left_nets, right_nets = expand(left, widths, path), expand(right, widths, path)
        if len(left_nets) != len(right_nets):
            fail(f"{path}: cannot pair the bits of 'assign {left} = {right}'")
        for one, other in zip(left_nets, right_nets):
            if one is not None and other is not None:
                joined[root(one)] = root(other)
    for name, (cell, pins) in resolved.items():
        for pin, nets in pins.items():
            pins[pin] = [root(net) if net is not None else None for net in nets]
    return resolved


def main():
    parser = argparse.ArgumentParser(description="each tie cell of the RELEASE field reaches its own register alone")
    parser.add_argument("netlist")
    parser.add_argument("--value", help="the field's expected value, such as 0x12")
    parser.add_argument("--lib", action="append", help=f"Liberty files (default {KIT_LIB} and {SRAM_LIB})")
    args = parser.parse_args()
    cells = {}
    for path in args.lib or [KIT_LIB, SRAM_LIB]:
        cells |= read_liberty(path)
    instances = read_netlist(args.netlist, cells)

    # CONNECTIVITY
    loads = defaultdict(list)
    drivers = defaultdict(list)
    outputs = {}
    for name, (cell, pins) in instances.items():
        kind = cells.get(cell)
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if kind and pin in kind["outputs"]:
                    drivers[net].append(name)
                    outputs.setdefault(name, []).append(net)
                else:
                    loads[net].append((name, pin))
    registers = {re.sub(r"\$.*", "", name): name for name, (cell, _) in instances.items()
                 if cell in cells and not cells[cell]["combinational"]}

    # TIE CELLS
    # Each bit's cone runs forward from its tie net through plain gates and
    # stops at every flip-flop, latch, macro and output port.
    failures = []
    value = 0
    for bit in range(WIDTH):
        tie = FIELD.format(bit)
        target = REGISTER.format(FIRST_BIT + bit)
        if tie not in instances:
            failures.append(f"bit {bit}: no tie cell {tie}")
            continue
        cell, pins = instances[tie]
        if not cell.endswith("__conb_1"):
            failures.append(f"bit {bit}: {tie} is a {cell}, not a conb_1")
            continue
        connected = {pin: nets[0] for pin, nets in pins.items() if pin in ("HI", "LO") and nets and nets[0]}
        if len(connected) != 1:
            failures.append(f"bit {bit}: {tie} has {len(connected)} outputs connected, not exactly one")
            continue
        pin, net = next(iter(connected.items()))
        value |= (pin == "HI") << bit
        if len(drivers[net]) != 1:
            failures.append(f"bit {bit}: the tie net {net} has {len(drivers[net])} drivers")
        if target not in registers:
            failures.append(f"bit {bit}: no register {target}")
            continue

        ends = set()
        gates = set()
        queue = deque([net])
        seen = {net}
        while queue:
            for load, load_pin in loads[queue.popleft()]:
                load_cell = instances[load][0]
                if load_cell in cells and cells[load_cell]["combinational"]:
                    if load not in gates:
                        gates.add(load)
                        for next_net in outputs.get(load, []):
                            if next_net not in seen:
                                seen.add(next_net)
                                queue.append(next_net)
                elif load_cell in cells and not cells[load_cell]["outputs"]:
                    continue
                else:
                    ends.add((load, load_pin))
        wanted = (registers[target], "D")
        others = sorted(f"{name}/{end_pin}" for name, end_pin in ends if (name, end_pin) != wanted)
        if wanted not in ends:
            failures.append(f"bit {bit}: {tie}.{pin} ({net}) does not reach the D pin of {target}"
                            f" ({len(gates)} gates, {len(ends)} end points)")
        if others:
            failures.append(f"bit {bit}: {tie}.{pin} also reaches {', '.join(others[:4])}"
                            f"{' and more' if len(others) > 4 else ''}")
        if wanted in ends and not others:
            print(f"bit {bit}  {pin:<2}  {net}  -> {registers[target]}/D through {len(gates)} gates")

    if args.value is not None and not failures and value != int(args.value, 0):
        failures.append(f"the tie cells give {value:#04x}, not {args.value}")
    for failure in failures:
        print(failure)
    if failures:
        fail(f"{len(failures)} fault(s) in {args.netlist}")
    print(f"RELEASE FIELD PASS: {value:#04x} from {WIDTH} tie cells in {args.netlist}")


main()
