#!/usr/bin/env bash
# ------------------------------------------------------------------
# bist_run.sh   Memory BIST through the TAP on a netlist
# ------------------------------------------------------------------
set -euo pipefail

# Argument: the netlist. SIMULATE is the simulator's command line, which
# takes an option file (-f), a top (-top) and plusargs. BIST_BENCH may
# list the bench files in compile order; else those of the design
# description (DESIGN_JSON, by default design.json) are taken.
: "${SIMULATE:?no simulator command line}"
netlist=${1:?netlist}
design_json=${DESIGN_JSON:-design.json}
out=${BIST_DIR:-build/checks/bist}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
test -f "$netlist" || { echo "BIST FAIL: no netlist $netlist"; exit 1; }

{
  echo "-DFUNCTIONAL"
  python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("_pkg.sv")))' \
    "$design_json"
  if [ -n "${BIST_BENCH:-}" ]; then
    printf '%s\n' $BIST_BENCH
  else
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json"
  fi
  echo tests/bist/sram_bist_probe.sv
  echo "$netlist"
  echo tests/netlist/bondpad_70x70.v
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/bist.f"

# The bench's BIST run: every engine done, none failed, and BENCH PASS.
# The probe adds one line for each macro port with its BIST accesses.
# core_clk runs at the period of the design description
period=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(next(c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk"))' \
  "$design_json") || { echo "BIST FAIL: no core_clk period in $design_json"; exit 1; }
status=0
timeout 1800 $SIMULATE -f "$out/bist.f" -top chukar_tb +test=bist +period_ns=$period > "$out/bist.log" 2>&1 || status=$?
grep '^bist:\|^BENCH' "$out/bist.log" || true
if [ $status -ne 0 ] || ! grep -q '^bist: done 0b11111 fail 0b00000' "$out/bist.log" \
    || [ "$(grep '^BENCH \(PASS\|FAIL\)' "$out/bist.log" | tail -1)" != "BENCH PASS" ]; then
  echo "BIST FAIL (exit $status, log $out/bist.log)"
  exit 1
fi
echo "BIST PASS $netlist"
