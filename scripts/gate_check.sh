#!/usr/bin/env bash
# ------------------------------------------------------------------
# gate_check.sh   ADC root gates closed in the idle run
# ------------------------------------------------------------------
set -uo pipefail

# SIMULATE is the simulator's command line, which takes an option file
# (-f), a top (-top) and plusargs. DESIGN_JSON names the design
# description whose RTL and bench are run. GATE_FAULT, a sed script,
# changes a copy of the first RTL file that the script names, to see
# the check fail.
: "${SIMULATE:?no simulator command line}"
out=${GATE_DIR:-build/checks/gate}
design_json=${DESIGN_JSON:-design.json}
checker=tb/adc_gate_idle.sv
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$out"
mkdir -p "$out"

design() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print($1)" "$design_json"
}
rtl=$(design '"\n".join(design["files"])') || { echo "GATE FAIL: no RTL files in $design_json"; exit 1; }
bench=$(design '"\n".join(design["bench"]["files"])') || { echo "GATE FAIL: no bench files in $design_json"; exit 1; }
period=$(design 'next(c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk")') ||
  { echo "GATE FAIL: no core_clk period in $design_json"; exit 1; }

# Faulted copy of one RTL file
if [ -n "${GATE_FAULT:-}" ]; then
  name=$(grep -o -m 1 'rtl/[A-Za-z0-9_]*\.sv' "$GATE_FAULT" | head -n 1)
  target=$(printf '%s\n' $rtl | grep -m 1 -e "^$name\$" -e "/$name\$")
  if [ -z "$name" ] || [ -z "$target" ]; then
    echo "GATE FAIL: $GATE_FAULT names no RTL file of $design_json"
    exit 1
  fi
  mkdir -p "$out/fault"
  sed -f "$GATE_FAULT" "$target" > "$out/fault/$(basename "$target")" || exit 1
  if cmp -s "$target" "$out/fault/$(basename "$target")"; then
    echo "GATE FAIL: $GATE_FAULT changes nothing in $target"
    exit 1
  fi
  echo "fault: $GATE_FAULT on a copy of $target"
  rtl=$(printf '%s\n' $rtl | sed "s|^$target\$|$out/fault/$(basename "$target")|")
fi

# RTL, bench, checker and the kit's models
{
  echo "-DFUNCTIONAL"
  printf '%s\n' $rtl $bench $checker
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/gate.f"

# The idle run writes THRESHOLD once with acq_gate low, acquires, and
# then leaves acq_gate low for 20,000 core cycles, about 8,700 adc_dco
# periods. A channel that reports fewer judged periods than min_idle has
# been seen too little to count.
run=idle
min_idle=4096
status=0
start=$SECONDS
timeout 1800 $SIMULATE -f "$out/gate.f" -top chukar_tb +test=$run +period_ns=$period > "$out/$run.log" 2>&1 \
  || status=$?
verdict=$(grep '^BENCH \(PASS\|FAIL\)' "$out/$run.log" | tail -n 1)
grep '^GATE channel' "$out/$run.log"
echo "$run: exit $status, ${verdict:-no verdict}, $((SECONDS - start)) s"

failed=0
if grep -q 'GATE FAIL' "$out/$run.log"; then
  grep -m 4 'GATE FAIL' "$out/$run.log"
  failed=1
fi
for channel in 0 1 2 3; do
  periods=$(sed -n "s/^GATE channel $channel: \([0-9]*\) idle periods.*/\1/p" "$out/$run.log" | tail -n 1)
  if [ -z "$periods" ] || [ "$periods" -lt $min_idle ]; then
    echo "GATE FAIL channel $channel: ${periods:-no} idle periods judged, fewer than $min_idle"
    failed=1
  fi
done
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  grep '^ERROR' "$out/$run.log" | grep -v -m 4 'GATE FAIL'
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "GATE FAIL: $run run (log $out/$run.log)"
  exit 1
fi
echo "GATE PASS: every ADC gate closed in the $run run"
