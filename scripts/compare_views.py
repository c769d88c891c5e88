#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_views.py   Hand-off views against their layout and sign-off
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import statistics
import sys

# Tolerances from the comparison on the layout of Run signoff-closure
# (integration notes, sections 7.3 and 7.5). The outline, the pins, the
# nets and every instance but the bond pads and antenna diodes agreed
# exactly there, so none may differ. The capacitance came out 2.7%
# higher in total and 1.029 times sign-off's per net (median over nets
# above 5 fF), because the flow and sign-off extract with the same rules
# but not the same tool. 5% on either leaves room for a changed layout
# and still catches a wrong corner scale, which moves every net by 12%.
# Resistance is reported, not checked.
TOTAL_CAPACITANCE_PCT  = 5.0
NET_CAPACITANCE_PCT    = 5.0
NET_CAPACITANCE_MIN_FF = 5.0
NET_RESISTANCE_MIN_OHM = 100.0


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None
    return digest.hexdigest()


# Names as the layout holds them: DEF and SPEF escape bus brackets and
# dots, Verilog escapes a whole name
def plain_name(name):
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------
# Layout DEF
# ------------------------------------------------------------------

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def place_box(box, origin, orientation):
    (x0, y0), (x1, y1) = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orientation in ("S", "FN"):
            x = -x
        if orientation in ("S", "FS"):
            y = -y
        if orientation in ("E", "W", "FE", "FW"):
            x, y = {"E": (y, -x), "W": (-y, x), "FE": (-y, -x), "FW": (y, x)}[orientation]
        corners.append((x + origin[0], y + origin[1]))
    (x0, y0), (x1, y1) = corners
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def def_statements(lines, start, path):
    statement = []
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith("END "):
            if statement:
                raise CheckError(f"{path}:{number + 1}: statement not ended before {line}")
            return number
        if not line:
            continue
        statement.append(line)
        if line.endswith(";"):
            yield number, " ".join(statement)
            statement = []
    raise CheckError(f"{path}: section from line {start} has no END")


def read_def(path):
    lines = read_text(path).splitlines()
    units = die = None
    pins = {}
    components = {}
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [tuple(int(value) for value in point.split())
                      for point in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", line)]
            if len(points) != 2:
                raise CheckError(f"{path}:{number + 1}: DIEAREA is not a rectangle: {line}")
            die = points
        elif line.startswith("COMPONENTS "):
            statements = def_statements(lines, number + 1, path)
            for where, text in statements:
                match = re.match(r"- (\S+) (\S+)(?: \+ .*)? ;$", text)
                if not match:
                    raise CheckError(f"{path}:{where + 1}: component that cannot be read: {text[:80]}")
                components[plain_name(match.group(1))] = match.group(2)
            number = next_end(lines, number, "END COMPONENTS", path)
        elif line.startswith("PINS "):
            for where, text in def_statements(lines, number + 1, path):
                pins.update([def_pin(text, f"{path}:{where + 1}")])
            number = next_end(lines, number, "END PINS", path)
        number += 1
    if units is None or die is None or not components or not pins:
        raise CheckError(f"{path}: no units, DIEAREA, COMPONENTS or PINS")
    return units, die, pins, components


def next_end(lines, start, end, path):
    for number in range(start, len(lines)):
        if lines[number].strip() == end:
            return number
    raise CheckError(f"{path}: no {end}")


# One pin: direction, use and its boxes by layer, placed in the die
def def_pin(text, where):
    fields = text.rstrip(" ;").split()
    name = plain_name(fields[1])
    direction = use = None
    ports = []
    index = 2
    while index < len(fields):
        if fields[index] != "+":
            raise CheckError(f"{where}: pin field that cannot be read at {fields[index]}")
        keyword = fields[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            value = fields[index]
            index += 1
            if keyword == "DIRECTION":
                direction = value
            elif keyword == "USE":
                use = value
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            ports.append({"boxes": [], "origin": None})
        elif keyword == "LAYER":
            if not ports:
                ports.append({"boxes": [], "origin": None})
            if [fields[index + offset] for offset in (1, 4, 5, 8)] != ["(", ")", "(", ")"]:
                raise CheckError(f"{where}: pin layer that cannot be read")
            box = ((int(fields[index + 2]), int(fields[index + 3])), (int(fields[index + 6]), int(fields[index + 7])))
            ports[-1]["boxes"].append((fields[index], box))
            index += 9
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if fields[index] != "(" or fields[index + 3] != ")" or fields[index + 4] not in ORIENTATIONS:
                raise CheckError(f"{where}: pin placement that cannot be read")
            ports[-1]["origin"] = ((int(fields[index + 1]), int(fields[index + 2])), fields[index + 4])
            index += 5
        else:
            raise CheckError(f"{where}: pin field {keyword} is not read by this check")
    shapes = set()
    for port in ports:
        if port["origin"] is None:
            raise CheckError(f"{where}: pin {name} is not placed")
        origin, orientation = port["origin"]
        for layer, box in port["boxes"]:
            shapes.add((layer, place_box(box, origin, orientation)))
    return name, {"direction": direction, "use": use or "SIGNAL", "shapes": shapes}


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

# Abstract of the chip: outline, pins with their shapes, obstructions
def read_abstract(path, units):
    lines = read_text(path).splitlines()
    macros = []
    current = pin = None
    block = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        where = f"{path}:{number}"
        if not line:
            continue
        words = line.rstrip(" ;").split()
        keyword = words[0]
        if current is None:
            if keyword == "MACRO":
                current = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": 0}
                macros.append(current)
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "UNITS", "END"):
                if keyword == "END" and words[1:] not in (["UNITS"], ["LIBRARY"]):
                    raise CheckError(f"{where}: unexpected {line}")
            else:
                raise CheckError(f"{where}: line that cannot be read: {line}")
            continue
        if pin is None and block is None:
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                current["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and len(words) == 3:
                current["origin"] = (float(words[1]), float(words[2]))
            elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                pass
            elif keyword == "PIN":
                pin = {"name": plain_name(words[1]), "direction": None, "use": "SIGNAL", "shapes": set()}
            elif keyword == "OBS":
                block = "OBS"
            elif keyword == "END" and words[1:] == [current["name"]]:
                current = None
            else:
                raise CheckError(f"{where}: line that cannot be read: {line}")
            continue
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                values = [round(float(value) * units) for value in words[-4:]]
            except ValueError:
                raise CheckError(f"{where}: number that cannot be read: {line}") from None
            box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            if block == "OBS":
                current["obstructions"] += 1
            elif block == "PORT":
                pin["shapes"].add((layer, box))
            else:
                raise CheckError(f"{where}: RECT outside a PORT or OBS")
        elif block == "OBS" and keyword == "END" and len(words) == 1:
            block = None
        elif block == "OBS" and keyword == "OBS":
            pass
        elif block == "PORT" and keyword == "END" and len(words) == 1:
            block = None
        elif pin is not None and block is None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword.startswith("ANTENNA") or keyword == "SHAPE":
                pass
            elif keyword == "PORT":
                block = "PORT"
            elif keyword == "END" and words[1:] and plain_name(words[1]) == pin["name"]:
                current["pins"][pin["name"]] = pin
                pin = None
            else:
                raise CheckError(f"{where}: line that cannot be read in pin {pin['name']}: {line}")
        else:
            raise CheckError(f"{where}: line that cannot be read: {line}")
    if current is not None or len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} complete macros, expected one")
    return macros[0]


# Kit views: the class of each master and whether it has a signal pin.
# A pin without USE is a signal pin.
def read_masters(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "signal": False}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "PIN":
                pin = [words[1], "SIGNAL"]
            elif pin and words[0] == "USE":
                pin[1] = words[1]
            elif pin and words[:2] == ["END", pin[0]]:
                masters[name]["signal"] |= pin[1] not in ("POWER", "GROUND")
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


# Masters that only the physical netlist holds: no signal pin, antenna
# diodes and bond pads
def physical_only(master, masters):
    view = masters[master]
    return not view["signal"] or view["class"] == "CORE ANTENNACELL" or view["class"].startswith("COVER")


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


def read_netlist(path):
    text = read_text(path)
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: text that cannot be read: {text[position:position + 40]!r}")
        token = match.group()
        position = match.end()
        if not token.isspace() and not token.startswith("//") and not token.startswith("/*"):
            tokens.append(token)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise CheckError(f"{path}: '{tokens[index]}' outside a module")
        name = tokens[index + 1]
        instances = {}
        modules[name] = instances
        index = tokens.index(";", index) + 1
        while tokens[index] != "endmodule":
            statement_end = tokens.index(";", index)
            statement = tokens[index:statement_end]
            if statement[0] in DECLARATIONS:
                pass
            elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
                instance = plain_name(statement[1])
                if instance in instances:
                    raise CheckError(f"{path}: instance {instance} given twice")
                instances[instance] = statement[0]
            else:
                raise CheckError(f"{path}: statement that cannot be read: {' '.join(statement[:8])}")
            index = statement_end + 1
        index += 1
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules; a flat netlist of one module is expected")
    return next(iter(modules.values()))


def compare_instances(reference, netlist, what):
    missing = sorted(set(reference) - set(netlist))
    extra = sorted(set(netlist) - set(reference))
    changed = sorted(name for name in set(reference) & set(netlist) if reference[name] != netlist[name])
    failures = []
    for label, names in (("missing from the netlist", missing), ("not in " + what, extra),
                         ("with another master", changed)):
        if names:
            failures.append(f"{len(names)} instances {label}, first {names[0]}")
    return failures, len(set(reference) & set(netlist)) - len(changed)


# ------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------

UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}


# Capacitance (fF) and resistance (ohm) of every net, each summed over
# its elements, and the nets whose header gives another total
def read_spef(path):
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    section = None
    net = None
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if section in ("CAP", "RES") and keyword[0].isdigit():
                    value = float(words[-1])
                    if section == "CAP" and len(words) in (3, 4):
                        net[1] += value
                    elif section == "RES" and len(words) == 4:
                        net[2] += value
                    else:
                        raise ValueError
                elif section == "CONN" and keyword in ("*I", "*P"):
                    pass
                elif section == "NAME_MAP" and keyword.startswith("*") and keyword[1:].isdigit() and len(words) == 2:
                    names[keyword] = plain_name(words[1])
                elif section == "PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                elif keyword == "*D_NET" and len(words) == 3:
                    name = names.get(words[1], plain_name(words[1]))
                    if name in nets:
                        raise CheckError(f"{path}:{number}: net {name} given twice")
                    net = [float(words[2]), 0.0, 0.0]
                    nets[name] = net
                    section = "NET"
                elif keyword in ("*CONN", "*CAP", "*RES") and net is not None and len(words) == 1:
                    section = keyword[1:]
                elif keyword == "*END" and net is not None:
                    net = None
                    section = None
                elif keyword in ("*NAME_MAP", "*PORTS") and net is None and len(words) == 1:
                    section = keyword[1:]
                elif keyword == "*C_UNIT" and len(words) == 3:
                    capacitance_unit = float(words[1]) * UNITS[words[2].upper()]
                elif keyword == "*R_UNIT" and len(words) == 3:
                    resistance_unit = float(words[1]) * UNITS[words[2].upper()]
                elif keyword in HEADER and section is None:
                    pass
                else:
                    raise ValueError
            except (ValueError, KeyError, IndexError):
                raise CheckError(f"{path}:{number}: line that cannot be read: {line.strip()[:80]}") from None
    if net is not None:
        raise CheckError(f"{path}: file ends inside a net")
    if capacitance_unit is None or resistance_unit is None or not nets:
        raise CheckError(f"{path}: no *C_UNIT, *R_UNIT or nets")

    # A timer sums the capacitances, so they are compared; a header total
    # that differs from them is counted only
    headers = [(abs(total - summed) * capacitance_unit, name) for name, (total, summed, _) in nets.items()
               if abs(total - summed) > 1e-4 * max(total, summed)]
    return {name: (summed * capacitance_unit, resistance * resistance_unit)
            for name, (_, summed, resistance) in nets.items()}, headers


def spef_summary(path):
    nets, headers = read_spef(path)
    text = f"{len(nets)} nets, {sum(capacitance for capacitance, _ in nets.values()) / 1e3:.1f} pF"
    if headers:
        difference, name = max(headers)
        text += f"; {len(headers)} with a header total off their capacitances, up to {difference:.3f} fF ({name})"
    return nets, text


def compare_spef(view, signoff, corner):
    failures = []
    missing = sorted(set(signoff) - set(view))
    extra = sorted(set(view) - set(signoff))
    if missing:
        failures.append(f"{corner}: {len(missing)} of sign-off's nets missing from the view, first {missing[0]}")
    if extra:
        failures.append(f"{corner}: {len(extra)} nets that sign-off does not hold, first {extra[0]}")
    common = set(view) & set(signoff)
    view_total = sum(view[name][0] for name in common)
    signoff_total = sum(signoff[name][0] for name in common)
    total_pct = 100.0 * (view_total / signoff_total - 1.0)
    if abs(total_pct) > TOTAL_CAPACITANCE_PCT:
        failures.append(f"{corner}: total capacitance {total_pct:+.2f}% from sign-off's, beyond {TOTAL_CAPACITANCE_PCT}%")
    ratios = [view[name][0] / signoff[name][0] for name in common if signoff[name][0] > NET_CAPACITANCE_MIN_FF]
    if not ratios:
        raise CheckError(f"{corner}: no net above {NET_CAPACITANCE_MIN_FF} fF")
    median = statistics.median(ratios)
    if abs(100.0 * (median - 1.0)) > NET_CAPACITANCE_PCT:
        failures.append(f"{corner}: capacitance per net {median:.3f} times sign-off's (median), "
                        f"beyond {NET_CAPACITANCE_PCT}%")
    quantiles = statistics.quantiles(ratios, n=100)
    resistances = [view[name][1] / signoff[name][1] for name in common if signoff[name][1] > NET_RESISTANCE_MIN_OHM]
    worst = max(common, key=lambda name: abs(view[name][0] - signoff[name][0]))
    text = (f"against sign-off's {len(signoff)} nets ({len(common)} common): {view_total / 1e3:.1f} pF to "
            f"{signoff_total / 1e3:.1f} pF ({total_pct:+.2f}%); per net over {NET_CAPACITANCE_MIN_FF:g} fF "
            f"({len(ratios)} nets) median {median:.3f}, 1st to 99th percentile {quantiles[0]:.3f} to "
            f"{quantiles[98]:.3f}, largest difference {view[worst][0] - signoff[worst][0]:+.2f} fF at {worst}; "
            f"resistance per net over {NET_RESISTANCE_MIN_OHM:g} ohm median "
            f"{statistics.median(resistances) if resistances else float('nan'):.2f}")
    return failures, text


# ------------------------------------------------------------------
# Sign-off output of the same layout
# ------------------------------------------------------------------

# The run's report lists the sums of its inputs; the layout that its
# export read must be this one, byte for byte
def signoff_layout(folder, layout_def):
    report_path = os.path.join(folder, "report.json")
    export_path = os.path.join(folder, "layout", "export.tcl")
    try:
        inputs = json.loads(read_text(report_path))["inputs"]
    except (ValueError, KeyError):
        raise CheckError(f"{report_path}: no inputs to identify the layout") from None
    match = re.search(r'^set ::so::def "([^"]+)"$', read_text(export_path), re.M)
    if not match:
        raise CheckError(f"{export_path}: no layout DEF named")
    read = os.path.relpath(match.group(1)) if os.path.isabs(match.group(1)) else match.group(1)
    if read not in inputs:
        raise CheckError(f"{report_path}: no sum of {read}")
    if inputs[read] != sha256(layout_def):
        raise CheckError(f"{folder} was run on another layout ({read} differs from {layout_def})")
    return read


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_lef(arguments, layout):
    units, die, pins, _ = layout
    abstract = read_abstract(arguments.lef, units)
    failures = []
    (x0, y0), (x1, y1) = die
    outline = ((x1 - x0) / units, (y1 - y0) / units)
    origin = (-x0 / units, -y0 / units)
    if abstract["size"] is None or abs(abstract["size"][0] - outline[0]) > 0.5 / units \
            or abs(abstract["size"][1] - outline[1]) > 0.5 / units:
        failures.append(f"outline {abstract['size']} against DIEAREA {outline[0]} x {outline[1]} um")
    if abs(abstract["origin"][0] - origin[0]) > 0.5 / units or abs(abstract["origin"][1] - origin[1]) > 0.5 / units:
        failures.append(f"origin {abstract['origin']} against DIEAREA corner {x0 / units}, {y0 / units} um")
    shift = (round(abstract["origin"][0] * units), round(abstract["origin"][1] * units))
    missing = sorted(set(pins) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(pins))
    if missing:
        failures.append(f"{len(missing)} pins of the layout missing: {' '.join(missing)}")
    if extra:
        failures.append(f"{len(extra)} pins not in the layout: {' '.join(extra)}")
    for name in sorted(set(pins) & set(abstract["pins"])):
        pin, view = pins[name], abstract["pins"][name]
        if (pin["direction"], pin["use"]) != (view["direction"], view["use"]):
            failures.append(f"pin {name} is {view['direction']} {view['use']}, in the layout {pin['direction']} {pin['use']}")
        placed = {(layer, (a + shift[0], b + shift[1], c + shift[0], d + shift[1])) for layer, (a, b, c, d) in view["shapes"]}
        if placed != pin["shapes"]:
            failures.append(f"pin {name} has other shapes than in the layout")
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"LEF       outline {abstract['size'][0]:g} x {abstract['size'][1]:g} um, DIEAREA "
          f"{outline[0]:g} x {outline[1]:g} um; {len(abstract['pins'])} pins ({signals} signal, "
          f"{len(pins) - signals} supply in the layout), {abstract['obstructions']} obstruction boxes")
    return failures


def check_netlist(arguments, layout, signoff):
    _, _, _, components = layout
    masters = read_masters(arguments.cells)
    unknown = sorted(set(components.values()) - set(masters))
    if unknown:
        raise CheckError(f"masters without a LEF view: {' '.join(unknown)}")
    logical = {name: master for name, master in components.items() if not physical_only(master, masters)}
    netlist = read_netlist(arguments.netlist)
    failures, same = compare_instances(logical, netlist, "the layout")
    print(f"Netlist   {len(netlist)} instances; layout {len(components)} components, "
          f"{len(components) - len(logical)} physical-only; {same} with the same master")
    if signoff is None:
        return failures
    signoff_path = os.path.join(signoff, "layout", "final.v")
    reference = read_netlist(signoff_path)
    # Sign-off's netlist keeps the antenna diodes and bond pads, which
    # have a signal pin
    kept = {name: master for name, master in reference.items() if name not in netlist and name in components
            and master == components[name] and physical_only(master, masters)}
    kinds = {}
    for master in kept.values():
        kinds[master] = kinds.get(master, 0) + 1
    compared = {name: master for name, master in reference.items() if name not in kept}
    more, same = compare_instances(compared, netlist, "sign-off's netlist")
    failures += [f"against sign-off: {text}" for text in more]
    print(f"Sign-off  {signoff_path}: {len(reference)} instances, {same} with the same master, less "
          + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))
    return failures


def check_parasitics(arguments, signoff):
    failures = []
    for corner, view_path, signoff_name in arguments.spef:
        view, text = spef_summary(view_path)
        print(f"SPEF      {corner:4s} {text}")
        if signoff is not None:
            reference, _ = read_spef(os.path.join(signoff, "parasitics", signoff_name))
            more, text = compare_spef(view, reference, corner)
            failures += more
            print(f"          {corner:4s} {text}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the layout and sign-off's output")
    parser.add_argument("--def", dest="layout", required=True, help="layout DEF")
    parser.add_argument("--lef", required=True, help="abstract of the chip")
    parser.add_argument("--netlist", required=True, help="logical netlist of the chip")
    parser.add_argument("--spef", nargs=3, action="append", default=[], metavar=("CORNER", "VIEW", "SIGNOFF_NAME"),
                        help="hand-off SPEF of a corner and the name of sign-off's")
    parser.add_argument("--cells", nargs="+", required=True, help="LEF views of the cells, pads and macros")
    parser.add_argument("--signoff", default="", help="sign-off output folder; compared only where it exists")
    arguments = parser.parse_args()

    failed = False

    def run(name, check, *extra):
        nonlocal failed
        try:
            failures = check(arguments, *extra)
        except CheckError as error:
            failures = [str(error)]
        for text in failures:
            print(f"FAIL: {name}: {text}")
        failed = failed or bool(failures)

    try:
        layout = read_def(arguments.layout)
    except CheckError as error:
        print(f"FAIL: layout: {error}")
        return 1
    print(f"Layout    {arguments.layout}")

    signoff = None
    if arguments.signoff and os.path.isdir(arguments.signoff):
        try:
            read = signoff_layout(arguments.signoff, arguments.layout)
            signoff = arguments.signoff
            print(f"Sign-off  {signoff}, run on {read}, the same layout")
        except CheckError as error:
            print(f"FAIL: sign-off: {error}")
            failed = True
    else:
        print(f"Sign-off  no output folder {arguments.signoff or '(none given)'}: the netlist and SPEF are not "
              "compared with sign-off's")

    run("LEF", check_lef, layout)
    run("netlist", check_netlist, layout, signoff)
    run("SPEF", check_parasitics, signoff)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
