#!/usr/bin/env bash
# ------------------------------------------------------------------
# repair_bench.sh   Stopped adc_dco and rst_n pulse runs
# ------------------------------------------------------------------
set -uo pipefail

# SIMULATE is the simulator's command line, which takes an option file
# (-f), a top (-top) and plusargs. DESIGN_JSON names the design
# description whose RTL and bench are run. REPAIR_PERIOD sets core_clk
# in ns (by default the design description's), and REPAIR_RUNS may name
# a subset of the runs. REPAIR_UNDO, a
# patch, is taken back from copies of the RTL files that it names, so
# that the runs are seen to fail on the RTL without it.
: "${SIMULATE:?no simulator command line}"
out=${REPAIR_DIR:-build/checks/repair}
design_json=${DESIGN_JSON:-design.json}
bench_top=tb/repair_tb.sv
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$out"
mkdir -p "$out"

if [ ! -f "$bench_top" ]; then
  echo "REPAIR FAIL: $bench_top missing"
  exit 1
fi

design() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print($1)" "$design_json"
}
rtl=$(design '"\n".join(design["files"])') || { echo "REPAIR FAIL: no RTL files in $design_json"; exit 1; }
bench=$(design '"\n".join(design["bench"]["files"])') || { echo "REPAIR FAIL: no bench files in $design_json"; exit 1; }
period=${REPAIR_PERIOD:-$(design 'next(c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk")')} ||
  { echo "REPAIR FAIL: no core_clk period in $design_json"; exit 1; }
for file in $rtl $bench; do
  if [ ! -f "$file" ]; then
    echo "REPAIR FAIL: $file of $design_json missing"
    exit 1
  fi
done

# RTL without the patch, in copies
if [ -n "${REPAIR_UNDO:-}" ]; then
  mkdir -p "$out/undone"
  for name in $(sed -n 's|^+++ b/\(rtl/[A-Za-z0-9_]*\.sv\)$|\1|p' "$REPAIR_UNDO"); do
    target=$(printf '%s\n' $rtl | grep -m 1 -e "^$name\$" -e "/$name\$")
    if [ -z "$target" ]; then
      echo "REPAIR FAIL: $REPAIR_UNDO names $name, which $design_json lacks"
      exit 1
    fi
    mkdir -p "$out/undone/rtl"
    cp "$target" "$out/undone/$name"
    rtl=$(printf '%s\n' $rtl | sed "s|^$target\$|$out/undone/$name|")
  done
  if [ ! -d "$out/undone/rtl" ] || ! patch -R -s -p1 -d "$out/undone" < "$REPAIR_UNDO"; then
    echo "REPAIR FAIL: $REPAIR_UNDO does not come off the RTL of $design_json"
    exit 1
  fi
  echo "without $REPAIR_UNDO: $(ls "$out/undone/rtl" | tr '\n' ' ')"
fi

# RTL, the bench's packages and pins, the new top and the kit's models.
# The bench's own top is left out, so that the new top is the only one.
{
  echo "-DFUNCTIONAL"
  printf '%s\n' $rtl
  printf '%s\n' $bench | grep -v '/chukar_tb\.sv$'
  echo "$bench_top"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/repair.f"

# A run passes on exit status 0 and its BENCH PASS line. The simulator
# exits 1 on a failed assertion but 0 on BENCH FAIL.
failed=""
for run in ${REPAIR_RUNS:-settings_stopped reset_pulses}; do
  status=0
  start=$SECONDS
  timeout 900 $SIMULATE -f "$out/repair.f" -top repair_tb +test=$run +period_ns=$period > "$out/$run.log" 2>&1 \
    || status=$?
  verdict=$(grep '^BENCH \(PASS\|FAIL\)' "$out/$run.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "REPAIR FAIL $run (exit $status, ${verdict:-no verdict}, $((SECONDS - start)) s, log $out/$run.log)"
    grep -i -m 6 -e '^ERROR' -e 'assert' "$out/$run.log"
    failed="$failed $run"
  else
    echo "REPAIR PASS $run, $((SECONDS - start)) s"
  fi
done

if [ -n "$failed" ]; then
  echo "REPAIR FAIL:$failed"
  exit 1
fi
echo "REPAIR PASS, $(echo ${REPAIR_RUNS:-settings_stopped reset_pulses} | wc -w) runs"
