#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_idle_enable.py   Power folder whose idle dump reads an SRAM
# ------------------------------------------------------------------

# A copy of a check-power output folder in which one SRAM's A_MEN rises
# 1 us into the idle window, as a read in idle would raise it. The other
# runs' dumps and logs are linked. check-power with POWER_REUSE set to
# the copy must fail on that enable.

import pathlib
import re
import sys

source, target = map(pathlib.Path, sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)
for name in ("workload", "one_channel"):
    for suffix in (".vcd", "_dump.log"):
        link = target / f"{name}{suffix}"
        link.unlink(missing_ok=True)
        link.symlink_to((source / f"{name}{suffix}").resolve())
(target / "idle_dump.log").write_text((source / "idle_dump.log").read_text())

start_ns = int(re.search(r"^FIGURE window_start_ns (\d+)$", (source / "idle_dump.log").read_text(), re.M).group(1))
code = None
scopes = []
with open(source / "idle.vcd") as stream, open(target / "idle.vcd", "w") as out:
    step_ps = None
    done = False
    for line in stream:
        words = line.split()
        if words[:1] == ["$timescale"] or (step_ps is None and re.match(r"\s*\d+\s*(ps|ns)", line)):
            match = re.search(r"(\d+)\s*(ps|ns)", line)
            if match:
                step_ps = int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
        if words[:1] == ["$scope"]:
            scopes.append(words[2])
        elif words[:1] == ["$upscope"]:
            scopes.pop()
        elif code is None and words[:1] == ["$var"] and words[4] == "A_MEN" and scopes[-1].endswith("u_macro"):
            code = words[3]
            print(f"A_MEN of {'.'.join(scopes)} is code {code}")
        out.write(line)
        if not done and line.startswith("#") and step_ps and int(line[1:]) * step_ps >= (start_ns + 1000) * 1000:
            out.write(f"1{code}\n")
            done = True
if code is None or not done:
    sys.exit("no A_MEN or no idle window in the dump")
print(f"A_MEN set at {start_ns + 1000} ns in {target / 'idle.vcd'}")
