#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_flush.sh   Flush of every scan chain on a netlist
# ------------------------------------------------------------------
set -euo pipefail

# Arguments: the netlist and its chain file. SIMULATE is the simulator's
# command line, which takes an option file (-f), a top (-top) and plusargs.
: "${SIMULATE:?no simulator command line}"
netlist=${1:?netlist}
chains=${2:?chain file}
out=${FLUSH_DIR:-build/checks/scan_flush}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
for file in "$netlist" "$chains"; do
  test -f "$file" || { echo "FLUSH FAIL: no $file"; exit 1; }
done

# Shift positions of each chain: its flops. Lockup latches add none, and
# a falling-edge flop at the head adds none either, because the tester
# changes scan_in after the falling edge.
plusargs=$(awk '
  /^# chain [0-9]+ in / { chain = $3; flops[chain] = $9; seen[chain] = 1; next }
  /^#/ || NF == 0 { next }
  NF != 5 { print "unparsed: " $0 > "/dev/stderr"; bad = 1; next }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in seen)) { print "no chain " chain > "/dev/stderr"; exit 1 }
      printf "+delay_%d=%d ", chain, flops[chain]
    }
  }' "$chains") || { echo "FLUSH FAIL: chain file $chains"; exit 1; }

{
  echo "-DFUNCTIONAL"
  echo "$netlist"
  echo tests/scan_flush/scan_flush_tb.sv
  echo tests/netlist/bondpad_70x70.v
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/flush.f"

status=0
timeout 1800 $SIMULATE -f "$out/flush.f" -top scan_flush_tb $plusargs > "$out/flush.log" 2>&1 || status=$?
grep '^FLUSH' "$out/flush.log" || true
if [ $status -ne 0 ] || [ "$(grep '^FLUSH \(PASS\|FAIL\)' "$out/flush.log" | tail -1)" != "FLUSH PASS" ]; then
  echo "FLUSH FAIL (exit $status, log $out/flush.log)"
  exit 1
fi
