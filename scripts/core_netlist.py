#!/usr/bin/env python3
# ------------------------------------------------------------------
# core_netlist.py   Core module cut from the flat chip netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

# Cells that pass a value on unchanged or inverted
BUFFER = re.compile(r"^sg13g2_buf_[0-9]+$")
INVERTER = re.compile(r"^sg13g2_inv_[0-9]+$")


def fail(message):
    sys.exit(f"core netlist: {message}")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            yield kind, value, match.start(), match.end()


def statements(text):
    """Modules as lists of statements, each a token list and its text."""
    modules = {}
    current = None
    statement = []
    start = None
    for kind, value, begin, end in tokens(text):
        if start is None:
            start = begin
        if kind == "name" and value == "endmodule" and not statement:
            start = None
            current = None
            continue
        statement.append((kind, value))
        if kind == "symbol" and value == ";":
            if statement[0][1] == "module":
                current = statement[1][1]
                modules[current] = []
            elif current is not None:
                modules[current].append((statement, text[start:end]))
            statement = []
            start = None
    return modules


def net_list(items):
    """Bits of a connection, most significant first; None where open."""
    bits = []
    index = 0
    while index < len(items):
        kind, value = items[index]
        if kind in ("name", "escaped"):
            if index + 3 < len(items) and items[index + 1][1] == "[" and items[index + 3][1] == "]":
                bits.append(f"{value}[{items[index + 2][1]}]")
                index += 4
                continue
            bits.append(value)
        elif kind == "number":
            bits.append(None)
        index += 1
    return bits


def instance(statement):
    """Master, name and pin connections of an instance statement."""
    master, name = statement[0][1], statement[1][1]
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index][1] == ".":
            pin = statement[index + 1][1]
            depth = 0
            first = index + 2
            index = first
            while True:
                value = statement[index][1]
                depth += (value == "(") - (value == ")")
                index += 1
                if depth == 0:
                    break
            pins[pin] = net_list(statement[first + 1:index - 1])
        else:
            index += 1
    return master, name, pins


def declaration(statement):
    """Direction, width and names of a port or wire declaration."""
    kind = statement[0][1]
    rest = statement[1:-1]
    msb = lsb = None
    if rest and rest[0][1] == "[":
        msb, lsb = int(rest[1][1]), int(rest[3][1])
        rest = rest[5:]
    names = [value for token_kind, value in rest if token_kind in ("name", "escaped")]
    return kind, msb, lsb, names


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def escape(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?", net):
        return net
    return f"\\{net} "


def main():
    parser = argparse.ArgumentParser(description="Cut the core module out of a flat chip netlist.")
    parser.add_argument("--synthesis", required=True, help="netlist of synthesis with the core and the pad ring")
    parser.add_argument("--layout", required=True, help="flat netlist written from the layout")
    parser.add_argument("--top", default="chukar")
    parser.add_argument("--core", default="chukar_core")
    parser.add_argument("--instance", default="u_core", help="core instance, whose prefix names lose")
    parser.add_argument("--leave-out", action="append", default=[], help="core output left off the ports")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    with open(options.synthesis) as file:
        synthesis = statements(file.read())
    with open(options.layout) as file:
        layout = statements(file.read())
    for module in (options.top, options.core):
        if module not in synthesis:
            fail(f"no module {module} in {options.synthesis}")
    if options.top not in layout:
        fail(f"no module {options.top} in {options.layout}")

    # Core ports as synthesized
    ports = []
    for statement, _ in synthesis[options.core]:
        if statement[0][1] in ("input", "output", "inout"):
            direction, msb, lsb, names = declaration(statement)
            ports += [(name, direction, msb, lsb) for name in names]
    widths = {name: (msb, lsb) for name, _, msb, lsb in ports}
    directions = {name: direction for name, direction, _, _ in ports}
    for name in options.leave_out:
        if directions.get(name) != "output":
            fail(f"{name} is no output of {options.core}")

    # Pad pins of the synthesized ring and the core port bit on each
    ring_net_port = {}
    ring_pads = {}
    for statement, _ in synthesis[options.top]:
        if statement[0][1] in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name, pins = instance(statement)
        if master == options.core:
            for port, nets in pins.items():
                for bit, net in zip(bit_names(port, *widths[port]), nets):
                    if net is not None:
                        ring_net_port.setdefault(net, []).append(bit)
        else:
            ring_pads[name] = (master, pins)
    pin_port = {}
    for name, (master, pins) in ring_pads.items():
        for pin, nets in pins.items():
            for net in nets:
                for bit in ring_net_port.get(net, []):
                    pin_port[(name, pin)] = bit

    # Layout: chip ports, instances, wires and drivers
    chip_ports = set()
    wires = []
    cells = []
    driver = {}
    layout_pads = {}
    for statement, text in layout[options.top]:
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout"):
            _, msb, lsb, names = declaration(statement)
            for name in names:
                chip_ports.update(bit_names(name, msb, lsb))
                chip_ports.add(name)
        elif keyword == "wire":
            wires.append(text)
        elif keyword == "assign":
            fail(f"assignment in the layout netlist: {text.strip()}")
        else:
            master, name, pins = instance(statement)
            if name in ring_pads:
                layout_pads[name] = (master, pins)
            elif pins:
                cells.append((master, name, pins, text))
                for pin, nets in pins.items():
                    if pin in ("X", "Y", "Q") and len(nets) == 1:
                        driver[nets[0]] = (master, name, pins)

    # Same pads, on the same chip ports
    for name, (master, pins) in ring_pads.items():
        if name not in layout_pads:
            fail(f"pad {name} of synthesis is missing from the layout")
        layout_master, layout_pins = layout_pads[name]
        if layout_master != master:
            fail(f"pad {name} is {layout_master} in the layout and {master} in synthesis")
        for pin, nets in pins.items():
            if any(net in chip_ports for net in nets) and layout_pins.get(pin) != nets:
                fail(f"pad {name} pin {pin} is on {layout_pins.get(pin)} in the layout and {nets} in synthesis")

    # Core cells reach the chip only through the pads
    for master, name, pins, _ in cells:
        for nets in pins.values():
            for net in nets:
                if net in chip_ports:
                    fail(f"{name} ({master}) is wired to chip port {net}")

    # Layout nets on each core port bit
    port_nets = {}
    for name, (master, pins) in sorted(layout_pads.items()):
        for pin, nets in sorted(pins.items()):
            bit = pin_port.get((name, pin))
            if bit is not None and nets and nets[0] is not None:
                port_nets.setdefault(bit, []).append((nets[0], f"{name}/{pin}"))

    # One output bit may reach several pads over buffers and inverter
    # pairs of placement's repairs. These are traced to one source, so
    # the bit can be compared on the net of its first pad alone.
    def source(net):
        inversions = 0
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            master, _, pins = driver[net]
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                break
            net = pins["A"][0]
        return net, inversions % 2

    for bit, nets in port_nets.items():
        distinct = sorted({net for net, _ in nets})
        if len(distinct) > 1:
            sources = {source(net) for net in distinct}
            if len(sources) != 1:
                pins = ", ".join(pin for _, pin in nets)
                fail(f"core port {bit} reaches pins {pins} on unlike nets {distinct}")
            print(f"core netlist: {bit} reaches {len(distinct)} nets of one source {sources.pop()[0]}")

    missing = [bit for name, _, msb, lsb in ports for bit in bit_names(name, msb, lsb) if bit not in port_nets]
    if missing:
        fail(f"core ports reach no pad: {' '.join(missing)}")

    # Names lose the core instance's prefix, as in the core's own netlist
    prefix = f"{options.instance}/"
    names = {name for _, name, _, _ in cells}
    names |= {net for _, _, pins, _ in cells for nets in pins.values() for net in nets if net}
    clashes = {name[len(prefix):] for name in names if name.startswith(prefix)} & names
    if clashes:
        fail(f"names clash once {prefix} is cut: {' '.join(sorted(clashes)[:5])}")

    def rename(text):
        def plain(match):
            name = match.group(1)
            return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name}"
        return re.sub(r"\\" + re.escape(prefix) + r"(\S+)", plain, text)

    # Core module
    kept = [port for port in ports if port[0] not in options.leave_out]
    lines = [f"// {options.core} cut from the layout netlist of {options.top}",
             f"module {options.core} ({', '.join(name for name, _, _, _ in kept)});"]
    for name, direction, msb, lsb in kept:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    lines += [rename(text.strip()) for text in wires]
    for name, direction, msb, lsb in kept:
        for bit in bit_names(name, msb, lsb):
            net = rename(escape(port_nets[bit][0][0]))
            if direction == "input":
                lines.append(f"  assign {net} = {bit};")
            else:
                lines.append(f"  assign {bit} = {net};")
    lines += [rename(text.strip()) for _, _, _, text in cells]
    lines.append("endmodule")
    with open(options.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"core netlist: {len(cells)} cells, {len(kept)} ports, {len(layout_pads)} pads cut off, "
          f"left out: {' '.join(options.leave_out) or 'none'}")


if __name__ == "__main__":
    main()
