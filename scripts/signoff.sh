#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff.sh   Sign-off of the release, ECO and spare layouts
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff/logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

tally() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  $seconds s  (log: $log_dir/$name.log)"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  "$@" > "$log_dir/$name.log" 2>&1 || status=$?
  tally "$name" $status $((SECONDS - start))
  tail -n 3 "$log_dir/$name.log"
}

# A step that needs a layout whose build failed is counted as failed
# without running, so that make does not start that build again
needs() {
  local layout=$1 name=$2
  shift 2
  if [[ " $failures " == *" $layout "* ]]; then
    echo "not run: the $layout step failed" > "$log_dir/$name.log"
    tally "$name" 1 0
    cat "$log_dir/$name.log"
  else
    step "$name" "$@"
  fi
}

# ------------------------------------------------------------------
# Sign-off command, every configuration side by side
# ------------------------------------------------------------------

# Configuration, output folder, step name and layout step of each run
configurations=(
  "signoff/chukar.toml        build/signoff/chukar        signoff        layout"
  "signoff/chukar-eco.toml    build/signoff/chukar-eco    eco-signoff    eco-layout"
  "signoff/chukar-spare.toml  build/signoff/chukar-spare  spare-signoff  spare-layout"
)

# Runs the command on every configuration with the given options. A
# release run writes to a folder of its own, so that the parasitics of
# the full run stay for the checks and views that read them.
# SIGNOFF_OUTPUT names a recorded output of the command, which then
# stands for every configuration's run, so that the verdict is seen to
# fail on an OPEN run without an hour of sign-off.
run_configurations() {
  local suffix=$1
  shift
  local pids=() entry config out name layout
  for entry in "${configurations[@]}"; do
    read -r config out name layout <<< "$entry"
    out=$out$suffix
    name=$name$suffix
    rm -f "$log_dir/$name.status"
    if [[ " $failures " == *" $layout "* ]]; then
      echo "not run: the $layout step failed" > "$log_dir/$name.log"
      continue
    fi
    (
      start=$SECONDS
      status=0
      if [ -n "${SIGNOFF_OUTPUT:-}" ]; then
        cat "$SIGNOFF_OUTPUT" > "$log_dir/$name.log" 2>&1 || status=$?
      else
        signoff run "$config" --out "$out" "$@" > "$log_dir/$name.log" 2>&1 || status=$?
      fi
      echo "$status $((SECONDS - start))" > "$log_dir/$name.status"
    ) &
    pids+=($!)
  done
  wait "${pids[@]}"

  # OPEN and PARTIAL exit 0 as well, so only the last verdict line counts
  local status seconds verdict
  for entry in "${configurations[@]}"; do
    read -r config out name layout <<< "$entry"
    name=$name$suffix
    { read -r status seconds < "$log_dir/$name.status"; } 2> /dev/null || { status=1; seconds=0; }
    verdict=$(grep '^SIGNOFF ' "$log_dir/$name.log" | tail -n 1)
    if [[ $verdict != "SIGNOFF PASS"* ]]; then
      status=1
    fi
    tally "$name" "$status" "$seconds"
    echo "$config: ${verdict:-no verdict, $(tail -n 1 "$log_dir/$name.log")}"
  done
}

# With the argument release, only the release bars are run, on the
# build that a full run left
if [ "${1:-}" = release ]; then
  run_configurations -release --release
  echo "signoff release: failed:${failures:- none}"
  echo "$passed passed, $failed failed"
  test "$failed" -eq 0
  exit
fi

# ------------------------------------------------------------------
# Layouts to GDS
# ------------------------------------------------------------------

step layout        make final
step eco-layout    make eco-final
needs eco-layout spare-layout  make spare-final

# The frozen release 1.1, 1.2 and 1.3 layouts must come out as signed
# off: their netlists, scan chains and DEF against the sums of their
# records
needs layout same-layout sha256sum --check runs/release-1.1.sha256
needs eco-layout same-eco-layout sha256sum --check runs/release-1.2.sha256
needs spare-layout same-spare-layout sha256sum --check runs/release-1.3.sha256

record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
run_configurations "" "${record[@]}"

# Two recording runs write one figures file; neither may lose its rows
if [ "${SIGNOFF_RECORD:-0}" = 1 ] && [ -z "${SIGNOFF_OUTPUT:-}" ]; then
  for entry in "${configurations[@]}"; do
    read -r config out name layout <<< "$entry"
    design=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["name"])' "$out/report.json" 2>/dev/null)
    status=0
    grep -q "^${design:-unknown}," runs/signoff.csv || status=$?
    tally "$name-record" $status 0
  done
fi

# ------------------------------------------------------------------
# Project checks on both layouts
# ------------------------------------------------------------------

# A missing SPEF fails the check rather than falling back to estimates
checks() {
  local prefix=$1 layout=$2 parasitics=$3
  shift 3
  needs $layout ${prefix}gating      make check-gating "$@"
  needs $layout ${prefix}power       make check-power "$@" POWER_SPEF="$parasitics/typ_1p20V_25C.spef"
  needs $layout ${prefix}reset-x     make check-reset-x "$@"
  needs $layout ${prefix}scan-flush  make check-scan-flush "$@"
  needs $layout ${prefix}bist        make check-bist "$@"
  needs $layout ${prefix}ir-scaled   make ir-scaled "$@"
  needs $layout ${prefix}utilization make utilization "$@"
  needs $layout ${prefix}clock-trees make clock-trees "$@" CLOCK_SPEF_SLOW="$parasitics/slow_1p08V_125C.spef" \
                                     CLOCK_SPEF_FAST="$parasitics/fast_1p32V_m40C.spef"
  needs $layout ${prefix}adc-window  make adc-window "$@"
}

checks "" layout build/signoff/chukar/parasitics
needs layout ir-maps make ir-maps

# The ECO adds flops on the routed layout, so gating and the reset check
# take the netlist written from its final database
eco_checks=(
  CHECK_DIR=build/eco/checks
  CHECK_LAYOUT=build/eco/flow
  CHECK_SYNTHESIS=build/eco/checks/chukar_final.v
  CHECK_NETLIST=build/eco/checks/chukar_final.v
  CHECK_SIGNOFF=build/signoff/chukar-eco
  DESIGN_JSON=eco/design.json
  "CLOCK_GROUPS=time_base_clk_*_net"
)
checks eco- eco-layout build/signoff/chukar-eco/parasitics "${eco_checks[@]}"

# The spare layout: the same checks, and the distance from every flop
# to its nearest spare group
spare_checks=(
  CHECK_DIR=build/spare/checks
  CHECK_LAYOUT=build/spare/flow
  CHECK_SYNTHESIS=build/spare/checks/chukar_final.v
  CHECK_NETLIST=build/spare/checks/chukar_final.v
  CHECK_SIGNOFF=build/signoff/chukar-spare
  DESIGN_JSON=eco/design.json
  "CLOCK_GROUPS=time_base_clk_*_net"
)
checks spare- spare-layout build/signoff/chukar-spare/parasitics "${spare_checks[@]}"
needs spare-layout spare-distance make spare-distance

# ------------------------------------------------------------------
# Hand-off views of every layout, against this run's parasitics
# ------------------------------------------------------------------

needs layout handoff make handoff-views
needs eco-layout eco-handoff make eco-handoff
needs spare-layout spare-handoff make spare-handoff

echo "signoff: failed:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
