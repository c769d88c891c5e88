#!/usr/bin/env python3
# ------------------------------------------------------------------
# power.py   Power of the bench's runs by class, idle SRAM enables
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, type=pathlib.Path, help="layout database whose netlist is simulated")
parser.add_argument("--spef", default="", help="parasitics of the layout at the typical corner; else estimates")
parser.add_argument("--pnr", required=True, help="command line that runs an OpenROAD Tcl script")
parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/power"))
parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"),
                    help="design description whose packages and bench files are compiled")
parser.add_argument("--bench", nargs="*", help="bench files, in compile order; default those of the design description")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--reuse", type=pathlib.Path,
                    help="output folder of an earlier run, whose dumps and windows are priced again without simulating")
arguments = parser.parse_args()

RUNS = ["workload", "idle", "one_channel"]
LIMITS = {"idle": 0.15, "one_channel": 0.40}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
SRAMS = 14
KIT = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
MACROS = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
SCOPE = "power_dump/bench/dut"
out = arguments.out
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"POWER FAIL {message}")
    sys.exit(1)


# The layout tool's command line may open with variable settings, as
# make passes them to a shell
pnr = shlex.split(arguments.pnr)
pnr_environment = {}
while pnr and re.match(r"[A-Za-z_][A-Za-z0-9_]*=", pnr[0]):
    name, value = pnr.pop(0).split("=", 1)
    pnr_environment[name] = value


def run(command, log, environment=None, timeout=None):
    """Runs a command into a log; a non-zero exit or a time-out fails."""
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **pnr_environment, **(environment or {})}).returncode
        except subprocess.TimeoutExpired:
            fail(f"time-out: {' '.join(map(str, command))} (log {log})")
    if status:
        fail(f"exit {status}: {' '.join(map(str, command))} (log {log})")
    return pathlib.Path(log).read_text(errors="replace")


def build():
    """Netlist of the layout, cell models from the typical Liberty, and the simulator."""
    netlist = out / "chukar.v"
    run(pnr + ["flow/netlist.tcl"], out / "netlist.log", {"FLOW_DB": str(arguments.layout), "NETLIST_FILE": str(netlist)})

    # Liberty leaves out the clock gates, whose models are the project's own
    cells = out / "cells.v"
    liberty = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_data_latch {liberty}; "
         f"write_verilog -noattr {cells}"], out / "cells.log")

    # The kit's pad models, less the input pad, whose own model is used
    pads = out / "pads.v"
    pads.write_text(re.sub(r"module sg13g2_IOPadIn \(.*?endmodule", "",
                           (KIT / "sg13g2_io/verilog/sg13g2_io.v").read_text(), flags=re.S))

    design = json.loads(arguments.design.read_text())
    bench = arguments.bench or design["bench"]["files"]
    packages = [name for name in design["files"] if name.endswith("_pkg.sv")]
    sources = packages + bench + ["tests/power/power_dump.sv", str(netlist), str(cells),
                                  "tests/netlist/sg13g2_slgcp_1.v", "tests/netlist/sg13g2_lgcp_1.v",
                                  "tests/netlist/bondpad_70x70.v", "tests/netlist/sg13g2_IOPadIn.v", str(pads),
                                  str(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                                  str(KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    sources += [str(KIT / f"sg13g2_sram/verilog/{macro}.v") for macro in MACROS]

    # The netlist's eval function is split, or one C++ file takes an hour
    run(["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN",
         "-DFUNCTIONAL", "--top-module", "power_dump", "--output-split", "5000", "--output-split-cfuncs", "500",
         "-CFLAGS", "-O1", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
         "-Mdir", str(out / "obj"), "-o", "power_dump"] + sources, out / "build.log", timeout=7200)
    return out / "obj" / "power_dump"

# ------------------------------------------------------------------
# Runs: the first finds the window and the verdict, the second dumps it
# ------------------------------------------------------------------


def window(name, text, log):
    """The verdict and window of one run's log."""
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if verdicts[-1:] != ["PASS"]:
        fail(f"{name}: the bench did not pass (log {log})")
    figures = dict(re.findall(r"^FIGURE (window_start_ns|window_end_ns) (\d+)$", text, re.M))
    if len(figures) != 2:
        fail(f"{name}: no window in the log {log}")
    return int(figures["window_start_ns"]), int(figures["window_end_ns"])


def core_period(path):
    """core_clk period of the design description, at which the bench runs."""
    try:
        return next(clock["period_ns"] for clock in json.loads(path.read_text())["clocks"] if clock["port"] == "core_clk")
    except (OSError, ValueError, KeyError, StopIteration) as error:
        fail(f"no core_clk period in {path}: {error}")


def bench_run(name, extra, log):
    """One run of the bench at the design's core_clk period: it must pass, and gives its window."""
    period = core_period(arguments.design)
    return window(name, run([str(simulator), f"+test={name}", f"+period_ns={period}"] + extra, log, timeout=7200), log)


def reused(name):
    """Window and dump of one run from an earlier output folder."""
    folder = arguments.reuse
    try:
        start, end = window(name, (folder / f"{name}_dump.log").read_text(errors="replace"), folder / f"{name}_dump.log")
    except OSError as error:
        fail(f"{name}: {error}")
    vcd = folder / f"{name}.vcd"
    if not vcd.is_file():
        fail(f"{name}: no dump {vcd}")
    return name, start, end, vcd


def simulate(name):
    start, end = bench_run(name, [], out / f"{name}.log")
    vcd = out / f"{name}.vcd"
    again = bench_run(name, [f"+dump={vcd}", f"+dump_from_ns={max(start - 100, 0)}"], out / f"{name}_dump.log")
    if again != (start, end):
        fail(f"{name}: the run with the dump has another window, {again} against {(start, end)}")
    return name, start, end, vcd


if arguments.reuse:
    windows = {name: (start, end, vcd) for name, start, end, vcd in map(reused, RUNS)}
else:
    simulator = build()
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(3, arguments.threads)) as pool:
        windows = {name: (start, end, vcd) for name, start, end, vcd in pool.map(simulate, RUNS)}


def time_step_ps(vcd):
    """The dump's time step, from its header."""
    with open(vcd) as stream:
        header = ""
        for line in stream:
            header += line
            if "$enddefinitions" in line:
                break
    match = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", header)
    if not match:
        fail(f"{vcd}: no timescale")
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * scale


# ------------------------------------------------------------------
# Power of each window
# ------------------------------------------------------------------


# The full-load run also lists the power of every instance for the
# drop analysis of the power grid
def power(name):
    start, end, vcd = windows[name]
    step = time_step_ps(vcd)
    log_file = out / f"{name}_power.log"
    log = run(pnr + ["scripts/power.tcl"], log_file, {
        "POWER_DB": str(arguments.layout), "POWER_SPEF": arguments.spef, "POWER_VCD": str(vcd),
        "POWER_SCOPE": SCOPE, "POWER_BEGIN": str(round(start * 1000 / step)),
        "POWER_END": str(round(end * 1000 / step)),
        "POWER_PROPAGATED": "1" if arguments.spef else "0",
        "POWER_INSTANCES": str(out / "workload_instances.txt") if name == "workload" else ""}, timeout=3600)
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", log, re.M)
        if not match:
            fail(f"{name}: no {group} row in the power report (log {log_file})")
        groups[group] = float(match.group(4))
    classes = {kind: (int(count), float(watts))
               for kind, count, watts in re.findall(r"^CLASS (sram|pad|spare)\s+(\d+) (\S+)$", log, re.M)}
    leakage = re.search(r"^LEAKAGE spare (\S+)$", log, re.M)
    if len(classes) != 3 or not leakage:
        fail(f"{name}: no SRAM, pad or spare class in the power report (log {log_file})")
    classes["spare_leakage"] = (classes["spare"][0], float(leakage.group(1)))
    annotated = re.search(r"Annotated (\d+) pin activities", log)
    if not annotated:
        fail(f"{name}: no activity annotated (log {log_file})")
    return groups, f"{annotated.group(1)} pins annotated", classes


results = {name: power(name) for name in RUNS}

# ------------------------------------------------------------------
# SRAM enables in the idle window
# ------------------------------------------------------------------


def enables_in_window(vcd, start_ps, end_ps):
    """Macros of the dump, and each enable pin that is 1 or unknown in the window, with the first time."""
    step = time_step_ps(vcd)
    scopes, codes, asserted, clock, edges = [], {}, {}, None, 0
    with open(vcd) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"] and words[4] in ("A_MEN", "B_MEN"):
                codes.setdefault(words[3], []).append((".".join(scopes), words[4]))
            elif words[:1] == ["$var"] and scopes[-1:] == ["u_pad_core_clk"] and words[4] == "p2c":
                clock = words[3]
            elif words[:1] == ["$enddefinitions"]:
                break

        # The kit's model holds a second macro scope inside the first
        paths = {path for names in codes.values() for path, _ in names}
        macros = {path for path in paths if not any(path.startswith(other + ".") for other in paths)}

        def mark(code, time):
            for path, pin in codes[code]:
                if path in macros:
                    asserted.setdefault(f"{path}.{pin}", time)

        values = {code: "x" for code in codes}
        inside = False
        for line in stream:
            if line[0] == "#":
                now = int(line[1:]) * step
                if now > end_ps:
                    break
                if not inside and now >= start_ps:
                    inside = True
                    for code, value in values.items():
                        if value != "0":
                            mark(code, now)
            elif inside and line[1:].strip() == clock:
                edges += 1
            elif line[0] in "01xXzZ" and line[1:].strip() in codes:
                code = line[1:].strip()
                values[code] = line[0].lower()
                if inside and values[code] != "0":
                    mark(code, now)
    if not inside:
        fail(f"{vcd} ends before the idle window")
    return macros, asserted, edges


start, end, vcd = windows["idle"]
macros, asserted, edges = enables_in_window(vcd, start * 1000, end * 1000)

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

failures = []
full = sum(results["workload"][0][group] for group in ("Sequential", "Combinational", "Clock"))
print(f"Layout {arguments.layout}, parasitics {arguments.spef or 'estimated from placement'}, typical corner")
print(f"{'Run':<12} {'Window (ns)':>20} {'Cells (mW)':>11} {'Macros (mW)':>12} {'Pads (mW)':>10} {'Ratio':>7}  Activity")
for name in RUNS:
    groups, annotated, _ = results[name]
    cells_w = sum(groups[group] for group in ("Sequential", "Combinational", "Clock"))
    ratio = cells_w / full if full > 0 else float("nan")
    start, end, _ = windows[name]
    limit = LIMITS.get(name)
    print(f"{name:<12} {start:>9}-{end:<10} {1e3 * cells_w:>11.3f} {1e3 * groups['Macro']:>12.3f} "
          f"{1e3 * groups['Pad']:>10.3f} {ratio:>7.3f}  {annotated}"
          + (f"  (limit {limit:.2f})" if limit else ""))
    if limit and not ratio <= limit:
        failures.append(f"{name} standard-cell power is {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}%")
if full <= 0:
    failures.append("full-load standard-cell power is zero")

# ------------------------------------------------------------------
# Split by class
# ------------------------------------------------------------------

# Standard cells less the clock network, the clock network (tree buffers
# and gates with the nets they drive), SRAMs and pads. Each group must
# cover exactly its instances, and the groups the total.
COLUMNS = [("Standard cells", ("Sequential", "Combinational")), ("Clock network", ("Clock",)),
           ("SRAMs (estimate)", ("Macro",)), ("Pads", ("Pad",)), ("Total", ("Total",))]
rows = []
for name in RUNS:
    groups, _, classes = results[name]
    rows.append([name] + [f"{1e3 * sum(groups[group] for group in members):.3f}" for _, members in COLUMNS])
    parts = sum(groups[group] for group in GROUPS[:-1])
    if abs(parts - groups["Total"]) > 1e-3 * groups["Total"] + 1e-9:
        failures.append(f"{name}: the groups add up to {1e3 * parts:.3f} mW, the total is {1e3 * groups['Total']:.3f} mW")
    if not groups["Clock"] > 0:
        failures.append(f"{name}: no power in the clock network")
    if classes["sram"][0] != SRAMS:
        failures.append(f"{name}: {classes['sram'][0]} SRAM instances in the layout, expected {SRAMS}")
    for kind, group in (("sram", "Macro"), ("pad", "Pad")):
        count, watts = classes[kind]
        if abs(watts - groups[group]) > 1e-3 * groups[group] + 1e-9:
            failures.append(f"{name}: the {group} group is {1e3 * groups[group]:.3f} mW, its {count} {kind} "
                            f"instances {1e3 * watts:.3f} mW")

widths = [12] + [max(len(title), 9) for title, _ in COLUMNS]
ruler = " ".join("=" * width for width in widths)
table = [ruler, " ".join(f"{title:<{width}}" for title, width in zip(["Run"] + [c[0] for c in COLUMNS], widths)),
         ruler]
table += [" ".join(f"{cell:<{widths[0]}}" if i == 0 else f"{cell:>{widths[i]}}" for i, cell in enumerate(row))
          for row in rows]
table.append(ruler)

# Spare cells are standard cells; their share is listed below the table
spares = []
for name in RUNS:
    _, _, classes = results[name]
    count, watts = classes["spare"]
    spares.append(f"{name}: {count} spare cells and ties, {1e6 * watts:.4f} uW, of it {1e6 * classes['spare_leakage'][1]:.4f} uW leakage")
print("Power by class in mW, typical corner; SRAM power is an estimate, because the kit's SRAM Liberty gives one "
      "fixed energy per clock edge for each enable state and a fixed leakage")
print("\n".join(table))
print("Spare cells, within the standard cells: " + "; ".join(spares))
(out / "power_split.rst").write_text("\n".join(table) + "\n\nSpare cells, within the standard cells:\n\n"
                                     + "\n".join(f"* {line}" for line in spares) + "\n")

# A dump that misses the core clock would price the idle trunks at nothing
print(f"Idle window: {len(macros)} macros with enable pins in the dump, {edges} core_clk edges at its pad")
idle_start, idle_end, _ = windows["idle"]
if edges < 2 * (idle_end - idle_start) / 8.695 * 0.99:
    failures.append(f"the idle dump holds {edges} core_clk edges at the pad, too few for its window")
if len(macros) != 14:
    failures.append(f"{len(macros)} macros found in the idle dump, expected 14")
for name, time in sorted(asserted.items()):
    failures.append(f"{name} asserted or unknown at {time / 1000:.1f} ns in the idle window")

for failure in failures:
    print(f"POWER FAIL {failure}")
if failures:
    sys.exit(1)
print("POWER PASS")
