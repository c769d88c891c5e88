# ------------------------------------------------------------------
# port_timing.py   Timing model's port arcs against the flat layout
# ------------------------------------------------------------------

import argparse
import bisect
import re
import sys


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"Liberty: cannot read at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token == "\\\n" or token.startswith("/*") or token.startswith("//"):
            continue
        yield token


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        nonlocal index
        while index < len(stream) and stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                group.attributes[name] = value(stream[index + 1])
                index += 2
                if stream[index] == ";":
                    index += 1
            elif stream[index] == "(":
                index += 1
                args = []
                while stream[index] != ")":
                    if stream[index] != ",":
                        args.append(value(stream[index]))
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == "{":
                    index += 1
                    child = Group(name, args)
                    statements(child)
                    index += 1
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, []).append(args)
                    if index < len(stream) and stream[index] == ";":
                        index += 1
            else:
                raise CheckError(f"Liberty: unexpected '{stream[index]}' after {name}")

    root = Group("file", [])
    try:
        statements(root)
    except IndexError:
        raise CheckError("Liberty: file ends inside a group") from None
    return root


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(" ", "").split(",") if item != ""]
    except ValueError:
        raise CheckError(f"Liberty: number that cannot be read in {where}: {text}") from None


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0] if group.args else "", {})
        variables = [template.get(f"variable_{n}") for n in (1, 2)]
        indices = []
        for n in (1, 2):
            own = group.attributes.get(f"index_{n}")
            if own:
                indices.append(numbers(own[0][0], where))
            else:
                indices.append(template.get(f"index_{n}"))
        rows = [numbers(row, where) for row in group.attributes["values"][0]]
        self.axes = {variables[n]: indices[n] for n in (0, 1) if variables[n] and indices[n]}
        self.variables = [variable for variable in variables if variable in self.axes]
        self.rows = rows
        sizes = [len(self.axes[variable]) for variable in self.variables]
        if len(sizes) == 2 and (len(rows) != sizes[0] or any(len(row) != sizes[1] for row in rows)):
            raise CheckError(f"Liberty: table of {len(rows)} rows against {sizes} indices in {where}")
        if len(sizes) == 1 and sizes[0] not in (len(rows), len(rows[0])):
            raise CheckError(f"Liberty: table of {len(rows[0])} values against {sizes[0]} indices in {where}")

    # Linear in each axis, extrapolated beyond the ends as the timer does
    def lookup(self, **point):
        def weights(axis, x):
            if len(axis) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
            lower = upper - 1
            return lower, upper, (x - axis[lower]) / (axis[upper] - axis[lower])

        if len(self.variables) == 1:
            axis = self.axes[self.variables[0]]
            line = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            lower, upper, share = weights(axis, point[self.variables[0]])
            return line[lower] + share * (line[upper] - line[lower])
        first, second = self.variables
        i0, i1, a = weights(self.axes[first], point[first])
        j0, j1, b = weights(self.axes[second], point[second])
        top = self.rows[i0][j0] + b * (self.rows[i0][j1] - self.rows[i0][j0])
        bottom = self.rows[i1][j0] + b * (self.rows[i1][j1] - self.rows[i1][j0])
        return top + a * (bottom - top)


# Arcs of the model's cell: {(pin, timing_type, related_pin, early): {table: Table}}
def model_arcs(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    library = parse_liberty(text).find("library")
    if len(library) != 1:
        raise CheckError(f"{path}: no library group")
    library = library[0]
    templates = {}
    for template in library.find("lu_table_template"):
        entry = dict(template.attributes)
        for n in (1, 2):
            if f"index_{n}" in entry:
                entry[f"index_{n}"] = numbers(entry[f"index_{n}"][0][0], f"template {template.args[0]}")
        templates[template.args[0]] = entry
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    for pin in cells[0].find("pin") + [member for bus in cells[0].find("bus") for member in bus.find("pin")]:
        for name in pin.args:
            pins[name] = pin
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            key = (name, timing.attributes.get("timing_type"), timing.attributes.get("related_pin"),
                   "sdf_cond" in timing.attributes)
            where = f"{name} {key[1]}"
            arcs[key] = {table.kind: Table(table, templates, where) for table in timing.groups if "values" in table.attributes}
    return set(pins), arcs


# ------------------------------------------------------------------
# Flat paths
# ------------------------------------------------------------------

# First number of a report line: the delay column, or the time where the
# line has no delay
def time_of(line, where):
    try:
        return float(line.split()[0])
    except (ValueError, IndexError):
        raise CheckError(f"report: number that cannot be read in {where}: {line.strip()}") from None


# Port figure of one path report, in ns: setup (or recovery) and hold
# (or removal) at the port against its clock port, or clock to output.
# Returns the figure, the kind of check, the port's edge and its load.
def path_figure(port, check, lines, where):
    launch = data_arrival = input_delay = margin = kind = None
    latencies = []
    edge = load = None
    for line in lines:
        text = line.rstrip()
        if re.search(r"clock \S+ \((rise|fall) edge\)$", text) and launch is None:
            launch = time_of(text, where)
        elif text.endswith("clock network delay (propagated)") or text.endswith("clock network delay (ideal)"):
            latencies.append(time_of(text, where))
        elif text.endswith("input external delay"):
            input_delay = time_of(text, where)
        elif text.endswith("data arrival time") and data_arrival is None:
            data_arrival = time_of(text, where)
        match = re.search(r"library (setup|hold|recovery|removal) time$", text)
        if match:
            margin = time_of(text, where)
            kind = match.group(1)
        match = re.search(r"([v^]) (\S+) \((in|out|inout)\)$", text)
        if match and match.group(2) == port:
            edge = "rise" if match.group(1) == "^" else "fall"
        match = re.match(r"\s*(\S+)\s+\S+\s+\S+ [v^] \S+ \(", text)
        if match and data_arrival is None:
            load = time_of(text, where)
    if launch is None or data_arrival is None or edge is None or len(latencies) < 2:
        raise CheckError(f"report: incomplete path in {where}")
    if check == "setup" or check == "hold":
        if input_delay is None or margin is None:
            raise CheckError(f"report: no input delay or library check in {where}")
        data_delay = data_arrival - launch - latencies[0] - input_delay
        clock_delay = latencies[1]
        if check == "setup":
            return data_delay - clock_delay - margin, kind, edge, None
        return clock_delay + margin - data_delay, kind, edge, None
    return data_arrival - launch, check, edge, load


def flat_paths(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    if len(lines) < 2 or not lines[0].startswith("CORNER ") or not lines[1].startswith("DERATE "):
        raise CheckError(f"{path}: no CORNER and DERATE lines")
    try:
        derates = [float(value) for value in lines[1].split()[1:3]]
    except ValueError:
        raise CheckError(f"{path}: number that cannot be read in {lines[1]}") from None
    ports = {}
    paths = []
    current = None
    for line in lines[2:]:
        if line.startswith("PORT "):
            fields = line.split()
            if len(fields) != 4:
                raise CheckError(f"{path}: cannot read {line}")
            ports[fields[1]] = (fields[2], fields[3])
        elif line.startswith("PATH "):
            fields = line.split()
            if len(fields) != 5:
                raise CheckError(f"{path}: cannot read {line}")
            current = (fields[1:], [])
            paths.append(current)
        elif current is not None:
            current[1].append(line)
    if not paths:
        raise CheckError(f"{path}: no paths")
    return lines[0].split()[1], derates, ports, paths


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

# Check and clock edge to the model's arc. The model keeps the early
# clock-to-output times in the arcs that carry an sdf_cond.
TIMING_TYPES = {
    ("setup", "rise"): ("setup_rising", False), ("setup", "fall"): ("setup_falling", False),
    ("hold", "rise"): ("hold_rising", False), ("hold", "fall"): ("hold_falling", False),
    ("output_max", "rise"): ("rising_edge", False), ("output_max", "fall"): ("falling_edge", False),
    ("output_min", "rise"): ("rising_edge", True), ("output_min", "fall"): ("falling_edge", True),
}


def compare(liberty, report):
    corner, (early_derate, late_derate), ports, paths = flat_paths(report)
    pins, arcs = model_arcs(liberty)
    missing = sorted(set(ports) - pins)
    if missing:
        raise CheckError(f"{liberty}: ports missing from the model: {' '.join(missing)}")
    rows = []
    for (port, check, clock, clock_edge), lines in paths:
        where = f"{report} {port} {check} {clock_edge}"
        if clock not in pins:
            raise CheckError(f"{liberty}: clock port {clock} missing from the model")
        flat, kind, port_edge, load = path_figure(port, check, lines, where)
        timing_type, early_group = TIMING_TYPES[(check, clock_edge)]
        tables = arcs.get((port, timing_type, clock, early_group))
        if tables is None:
            raise CheckError(f"{liberty}: no {timing_type}{' early' if early_group else ''} arc from {clock} at {port}")
        # The flat report has no driving cell, so ports and clocks switch
        # with no slew, and each output drives the load that it reports
        if check in ("setup", "hold"):
            table = tables.get(f"{port_edge}_constraint")
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        else:
            table = tables.get(f"cell_{port_edge}")
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        if table is None:
            raise CheckError(f"{liberty}: {timing_type} arc at {port} has no {port_edge} table")
        model = table.lookup(**point)
        derated = model * {"output_max": late_derate, "output_min": early_derate}.get(check, 1.0)
        rows.append((corner, port, clock, clock_edge, kind, port_edge, model, derated, flat))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Timing model port arcs against flat layout paths")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("LIBERTY", "PATHS"))
    arguments = parser.parse_args()
    try:
        rows = []
        for liberty, report in arguments.corner:
            rows += compare(liberty, report)
    except CheckError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    header = ("corner", "port", "clock", "edge", "check", "data", "model", "derated", "flat", "raw_diff", "diff")
    print("%-6s %-16s %-9s %-5s %-10s %-5s %8s %8s %8s %8s %8s" % header)
    for corner, port, clock, clock_edge, check, port_edge, model, derated, flat in rows:
        print("%-6s %-16s %-9s %-5s %-10s %-5s %8.4f %8.4f %8.4f %8.4f %8.4f" % (
            corner, port, clock, clock_edge, check, port_edge, model, derated, flat, model - flat, derated - flat))
    worst = max(rows, key=lambda row: abs(row[7] - row[8]))
    print(f"{len(rows)} arcs in ns, largest difference under the derates {worst[7] - worst[8]:+.4f} "
          f"at {worst[1]} {worst[4]} ({worst[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
