#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   Core netlist against the RTL in eqcheck
# ------------------------------------------------------------------
set -euo pipefail

# Folder, core netlist, hints of its synthesis, threads, outputs left
# out, then the RTL
work=$1
netlist=$2
hints=$3
threads=$4
leave_out=$5
shift 5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with a copy of every input one below
work=$(mkdir -p "$work" && readlink -f "$work")
test -s "$netlist" || { echo "EQUIVALENCE FAIL: no netlist $netlist"; exit 1; }
test -s "$hints/hints.lec" || { echo "EQUIVALENCE FAIL: no hints in $hints"; exit 1; }
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/core.v"
cp -r "$hints" "$work/in/hints"

# Reference without the outputs that the netlist lacks
libs=(--lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  libs+=(--lib "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
removed=()
for port in $leave_out; do
  removed+=(--remove-port "$port")
done
if ! gatesyn ref --top chukar_core "${libs[@]}" "${removed[@]}" --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1; then
  echo "EQUIVALENCE FAIL: no reference, see $work/ref.log"
  exit 1
fi

sed -e "s|KIT|$kit|g" -e "s|THREADS|$threads|" "$here/core.yaml" > "$work/job.yaml"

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
