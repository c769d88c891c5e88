#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_rtl.sh   Every testbench run on the RTL in four states
# ------------------------------------------------------------------
set -uo pipefail

# SIMULATE is the simulator's command line, which takes an option file
# (-f), a top (-top) and plusargs. DESIGN_JSON may name another design
# description, such as a patched copy's. BENCH_FAULT, a sed script,
# changes a copy of the bench files first, to see the check fail.
: "${SIMULATE:?no simulator command line}"
out=${BENCH_DIR:-build/checks/bench}
design_json=${DESIGN_JSON:-design.json}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$out"
mkdir -p "$out"

design() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print($1)" "$design_json"
}
bench=$(design '"\n".join(design["bench"]["files"])') || { echo "BENCH FAIL: no bench files in $design_json"; exit 1; }
runs=$(design '" ".join(a.split("=", 1)[1] for a in design["bench"]["plusargs"] if a.startswith("+test="))')
period=$(design 'next(c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk")') ||
  { echo "BENCH FAIL: no core_clk period in $design_json"; exit 1; }
if [ -z "$runs" ]; then
  echo "BENCH FAIL: no runs in $design_json"
  exit 1
fi

if [ -n "${BENCH_FAULT:-}" ]; then
  mkdir -p "$out/fault"
  changed=0
  for file in $bench; do
    sed -f "$BENCH_FAULT" "$file" > "$out/fault/$(basename "$file")" || exit 1
    cmp -s "$file" "$out/fault/$(basename "$file")" || changed=1
  done
  if [ $changed = 0 ]; then
    echo "BENCH FAIL: $BENCH_FAULT changes no bench file"
    exit 1
  fi
  bench=$(for file in $bench; do echo "$out/fault/$(basename "$file")"; done)
fi

# RTL, bench and the kit's models of the SRAMs, pads and the cells that
# the clock gate and clock multiplexer wrappers hold
{
  echo "-DFUNCTIONAL"
  design '"\n".join(design["files"])'
  printf '%s\n' $bench
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/bench.f"

# Each run takes core_clk at the period of the design description. A run
# passes on exit status 0, its BENCH PASS line and the line of the clock
# periods, which the bench prints once it has checked them. The
# simulator exits 1 on a failed assertion but 0 on BENCH FAIL.
failed=""
for run in $runs; do
  status=0
  timeout 1800 $SIMULATE -f "$out/bench.f" -top chukar_tb +test=$run +period_ns=$period > "$out/$run.log" 2>&1 \
    || status=$?
  verdict=$(grep '^BENCH \(PASS\|FAIL\)' "$out/$run.log" | tail -n 1)
  periods=$(grep '^clock periods:' "$out/$run.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$periods" ]; then
    echo "BENCH FAIL $run (exit $status, ${verdict:-no verdict}, log $out/$run.log)"
    grep -m 4 '^ERROR' "$out/$run.log"
    failed="$failed $run"
  else
    echo "BENCH PASS $run, $periods"
  fi
done

if [ -n "$failed" ]; then
  echo "BENCH FAIL:$failed"
  exit 1
fi
echo "BENCH PASS, $(echo $runs | wc -w) runs"
