#!/usr/bin/env python3
# Puts the cells of a black box's structural body into a flat netlist: scripts/insert_box_body.py NETLIST BODY.sv OUT
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"insert box body: {message}")


def bits(text, width, where):
    """The nets of a connection, lowest bit first"""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"{where}: unclosed concatenation {text}")
        parts = [part.strip() for part in text[1:-1].split(",")]
        parts.reverse()
    else:
        parts = [f"{text}[{index}]" for index in range(width)] if width > 1 else [text]
    if len(parts) != width or any(not part for part in parts):
        fail(f"{where}: {len(parts)} nets on a port of {width} bits")
    return parts


# BODY
# Output ports, scalar wires, the kit cells on them and the assignments of the
# wires to port bits. Anything else in the body stops the script, since its
# cells would be written wrongly.
def read_body(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path} holds no module")
    name, header, body = match.groups()
    ports = {}
    for declaration in header.split(","):
        port = re.fullmatch(r"\s*output\s+(?:logic\s+|wire\s+)?(?:\[(\d+):0\]\s*)?(\w+)\s*", declaration)
        if not port:
            fail(f"{path}: port '{declaration.strip()}' is not an output")
        ports[port[2]] = int(port[1]) + 1 if port[1] else 1
    wires = {}
    cells = []
    for statement in [part.strip() for part in body.split(";") if part.strip()]:
        if statement.startswith("wire "):
            for wire in statement[5:].split(","):
                wires[wire.strip()] = None
            continue
        assign = re.fullmatch(r"assign\s+(\w+)\s*=\s*(\{.*\}|\w+)", statement, re.S)
        if assign:
            port, source = assign.groups()
            if port not in ports:
                fail(f"{path}: assigns {port}, which is no port")
            for index, net in enumerate(bits(source, ports[port], path)):
                if net not in wires:
                    fail(f"{path}: {net} is not a declared wire")
                wires[net] = (port, index)
            continue
        cell = re.fullmatch(r"(\w+)\s+(\w+)\s*\((.*)\)", statement, re.S)
        if not cell:
            fail(f"{path}: cannot read '{statement}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([\w\[\]]*)\s*\)", cell[3]):
            pins[pin] = net
        cells.append((cell[1], cell[2], pins))
    if not cells:
        fail(f"{path} holds no cell")
    for cell, instance, pins in cells:
        for pin, net in pins.items():
            if net and wires.get(net) is None:
                fail(f"{path}: {instance}.{pin} is on {net}, which reaches no port bit")
    return name, ports, wires, cells


def main():
    if len(sys.argv) != 4:
        fail("usage: insert_box_body.py NETLIST BODY.sv OUT")
    netlist_path, body_path, out_path = sys.argv[1:]
    module, ports, wires, cells = read_body(body_path)
    text = Path(netlist_path).read_text()

    # INSTANCES OF THE BOX
    pattern = re.compile(rf"^([ \t]*){module}\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
    found = list(pattern.finditer(text))
    if not found:
        fail(f"{netlist_path} holds no instance of {module}")
    pieces = []
    last = 0
    for match in found:
        indent, name, connections = match.groups()
        prefix = name.lstrip("\\")
        nets = {}
        for port, connection in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
            if port not in ports:
                fail(f"{netlist_path}: {prefix} has a pin {port} that {module} lacks")
            nets[port] = bits(connection, ports[port], f"{netlist_path}: {prefix}.{port}")

        # CELLS
        # Each cell takes the flat name of its place and the net that the
        # box's port bit was on, written as synthesis writes its own cells,
        # with open pins left out.
        lines = []
        for cell, instance, pins in cells:
            wiring = []
            for pin, net in sorted(pins.items()):
                if net:
                    port, index = wires[net]
                    if port not in nets:
                        fail(f"{netlist_path}: {prefix}.{port} is not connected")
                    wiring.append(f"{indent}  .{pin}({nets[port][index]})")
            lines.append(f"{indent}{cell} \\{prefix}.{instance}  (\n" + ",\n".join(wiring) + f"\n{indent});\n")
        pieces.append(text[last:match.start()])
        pieces.append("".join(lines))
        last = match.end()
    pieces.append(text[last:])
    result = "".join(pieces)

    # An empty declaration of the box, if synthesis wrote one, goes too.
    result = re.sub(rf"^\s*module\s+{module}\b.*?^\s*endmodule\b[^\n]*\n", "", result, flags=re.M | re.S)
    if re.search(rf"^\s*{module}\s", result, re.M):
        fail(f"an instance of {module} is left in {out_path}")
    out = Path(out_path)
    if out.is_file() and out.read_text() == result:
        print(f"{out_path} is up to date")
        return
    part = out.with_name(out.name + ".part")
    part.write_text(result)
    part.rename(out)
    print(f"{module}: {len(found)} instance(s) replaced by {len(cells)} cells each in {out_path}")


main()
