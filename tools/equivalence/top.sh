#!/usr/bin/env bash
# ------------------------------------------------------------------
# top.sh   Synthesized chip against the RTL in eqcheck
# ------------------------------------------------------------------
set -euo pipefail

# Folder, chip netlist and threads, then the RTL. EQUIVALENCE_FAULT may
# name a sed script that edits the copy of the netlist first.
work=$1
netlist=$2
threads=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with a copy of every input one below
work=$(mkdir -p "$work" && readlink -f "$work")
test -s "$netlist" || { echo "EQUIVALENCE FAIL: no netlist $netlist"; exit 1; }
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/chukar.v"
if [ -n "${EQUIVALENCE_FAULT:-}" ]; then
  sed -i -f "$EQUIVALENCE_FAULT" "$work/in/chukar.v"
  ! cmp -s "$netlist" "$work/in/chukar.v" || { echo "EQUIVALENCE FAIL: $EQUIVALENCE_FAULT changed nothing"; exit 1; }
fi

# Reference with every pad cell as a box. The pads' Liberty is left
# out, because the boxes differ from it at the bidirectional pad pin.
libs=(--lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  libs+=(--lib "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
boxes=()
for pad in $(sed -n 's/^module \(sg13g2_IOPad[A-Za-z0-9]*\).*/\1/p' "$here/pad_boxes.v"); do
  boxes+=(--blackbox "$pad")
done
if ! gatesyn ref --top chukar "${libs[@]}" "${boxes[@]}" --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$here/pad_boxes.v" "$@" > "$work/ref.log" 2>&1; then
  echo "EQUIVALENCE FAIL: no reference, see $work/ref.log"
  exit 1
fi

sed -e "s|KIT|$kit|g" -e "s|THREADS|$threads|" "$here/top.yaml" > "$work/job.yaml"

# Only exit 0 passes: 2 is no answer, and a real fault can end so
start=$SECONDS
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Verdict' "$work/run.log" || true
if [ $status -ne 0 ]; then
  echo "EQUIVALENCE FAIL: exit $status after $((SECONDS - start)) s, see $work/run.log"
  exit 1
fi
echo "EQUIVALENCE PASS in $((SECONDS - start)) s"
