#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff.sh   Sign-off of every layout, the grade's included
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff/logs
mkdir -p "$log_dir"
failures=""

# Every result also goes to one list, since the checks of a layout run
# in a background slot whose counts the main shell would not see. The
# release bars keep a list of their own, so that they can start while the
# checks of a full run still write theirs.
results=$log_dir/results${1:+-$1}.txt
: > "$results"

tally() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name  $seconds s" | tee -a "$results"
  else
    failures="$failures $name"
    echo "FAIL  $name  $seconds s  (log: $log_dir/$name.log)" | tee -a "$results"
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

finish() {
  local label=$1
  local passed failed
  passed=$(grep -c '^PASS' "$results")
  failed=$(grep -c '^FAIL' "$results")
  echo "$label: failed:$(awk '$1 == "FAIL" {printf " %s", $2}' "$results")$([ "$failed" -eq 0 ] && echo " none")"
  echo "$passed passed, $failed failed"
  test "$failed" -eq 0
}

# ------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------

# Configuration, output folder, step name and layout step of each run
configurations=(
  "signoff/chukar.toml        build/signoff/chukar        signoff        layout"
  "signoff/chukar-eco.toml    build/signoff/chukar-eco    eco-signoff    eco-layout"
  "signoff/chukar-spare.toml  build/signoff/chukar-spare  spare-signoff  spare-layout"
  "signoff/chukar-metal.toml  build/signoff/chukar-metal  metal-signoff  metal-layout"
  "signoff/chukar-125.toml    build/signoff/chukar-125    grade-signoff  grade-layout"
)

# Runs side by side, cores of each, and seconds between two starts. Three
# runs on all cores side by side took 55 GB, more than the machine's 47 GB
# of memory (Run record-1.3). Three runs of five cores, started ten minutes
# apart so that their first and heaviest phases do not meet, peaked at
# 42 GB (Run record-1.4). A run frees its slot when the sign-off command
# ends, and the checks of its layout follow outside the slot.
SIGNOFF_JOBS=${SIGNOFF_JOBS:-3}
SIGNOFF_CORES=${SIGNOFF_CORES:-5}
SIGNOFF_STAGGER=${SIGNOFF_STAGGER:-600}

# Slots are lock files in the build, so that the release bars started
# beside a full run share its limit
slot_dir=build/signoff/slots
mkdir -p "$slot_dir"

# Takes a free slot for the calling job, which keeps it until it frees it
# or ends; starts keep SIGNOFF_STAGGER seconds apart
take_slot() {
  local index
  while true; do
    for ((index = 1; index <= SIGNOFF_JOBS; index++)); do
      exec {slot_fd}> "$slot_dir/$index.lock"
      if flock -n "$slot_fd"; then
        (
          flock 9
          last=$(cat "$slot_dir/last_start" 2> /dev/null || echo 0)
          pause=$((last + SIGNOFF_STAGGER - $(date +%s)))
          if [ "$pause" -gt 0 ]; then
            sleep "$pause"
          fi
          date +%s > "$slot_dir/last_start"
        ) 9> "$slot_dir/stagger.lock"
        return
      fi
      exec {slot_fd}>&-
    done
    sleep 10
  done
}

free_slot() {
  exec {slot_fd}>&-
}

# A release run waits for the full run of the same configuration while a
# full run is going, since that run writes the figures that it compares
wait_for_full_run() {
  local name=$1
  while [ -f "$log_dir/full.pid" ] && kill -0 "$(cat "$log_dir/full.pid")" 2> /dev/null &&
      ! grep -qE "^(PASS|FAIL)  $name  " "$log_dir/results.txt"; do
    sleep 30
  done
}

record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# The sign-off command on one configuration. A release run writes to a
# folder of its own, so that the parasitics of the full run stay for the
# checks and views that read them. SIGNOFF_OUTPUT names a recorded output
# of the command, which then stands for every configuration's run, so
# that the verdict is seen to fail on an OPEN run without an hour of
# sign-off. OPEN and PARTIAL exit 0 as well, so only the last verdict
# line counts.
run_configuration() {
  local config=$1 out=$2 name=$3
  shift 3
  local start=$SECONDS
  local status=0
  if [ -n "${SIGNOFF_OUTPUT:-}" ]; then
    cat "$SIGNOFF_OUTPUT" > "$log_dir/$name.log" 2>&1 || status=$?
  else
    signoff run "$config" --out "$out" -j "$SIGNOFF_CORES" "$@" > "$log_dir/$name.log" 2>&1 || status=$?
  fi
  local verdict
  verdict=$(grep '^SIGNOFF ' "$log_dir/$name.log" | tail -n 1)
  if [[ $verdict != "SIGNOFF PASS"* ]]; then
    status=1
  fi
  tally "$name" "$status" $((SECONDS - start))
  echo "$config: ${verdict:-no verdict, $(tail -n 1 "$log_dir/$name.log")}"

  # Two recording runs write one figures file; neither may lose its rows
  if [ "${SIGNOFF_RECORD:-0}" = 1 ] && [ -z "${SIGNOFF_OUTPUT:-}" ] && [[ " $* " == *" --record "* ]]; then
    local design
    design=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["name"])' "$out/report.json" 2>/dev/null)
    status=0
    grep -q "^${design:-unknown}," runs/signoff.csv || status=$?
    tally "$name-record" $status 0
  fi
}

# Every configuration in a slot of its own; after its run the job may do
# more work on the same layout, named by the function given for its step
# name
run_configurations() {
  local suffix=$1 after=$2
  shift 2
  local entry config out name layout
  for entry in "${configurations[@]}"; do
    read -r config out name layout <<< "$entry"
    if [[ " $failures " == *" $layout "* ]]; then
      echo "not run: the $layout step failed" > "$log_dir/$name$suffix.log"
      tally "$name$suffix" 1 0
      continue
    fi
    (
      if [ -n "$suffix" ]; then
        wait_for_full_run "$name"
      fi
      take_slot
      run_configuration "$config" "$out$suffix" "$name$suffix" "$@"
      free_slot
      if [ -n "$after" ]; then
        "$after" "$name"
      fi
    ) &
    sleep 2
  done
  wait
}

# With the argument release, only the release bars are run, on the
# build that a full run left
if [ "${1:-}" = release ]; then
  run_configurations -release "" --release
  finish "signoff release"
  exit
fi

# ------------------------------------------------------------------
# Layouts to GDS
# ------------------------------------------------------------------

echo $$ > "$log_dir/full.pid"

step layout        make final
step eco-layout    make eco-final
needs eco-layout spare-layout  make spare-final
needs spare-layout metal-layout  make metal-final
step grade-layout  make grade-final

# The frozen releases 1.1 to 1.4 must come out as signed off: their
# netlists, scan chains and DEF against the sums of their records
needs layout same-layout sha256sum --check runs/release-1.1.sha256
needs eco-layout same-eco-layout sha256sum --check runs/release-1.2.sha256
needs spare-layout same-spare-layout sha256sum --check runs/release-1.3.sha256
needs metal-layout same-metal-layout sha256sum --check runs/release-1.4.sha256

# ------------------------------------------------------------------
# Project checks of each layout, after its sign-off run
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

# The metal layout: the same checks, with the late flip-flops read after
# reset and their new leaves as the added clock groups; its fill and base
# layers against release 1.3, and the stage again at other threads
metal_checks=(
  CHECK_DIR=build/metal/checks
  CHECK_LAYOUT=build/metal/flow
  CHECK_SYNTHESIS=build/metal/checks/chukar_final.v
  CHECK_NETLIST=build/metal/checks/chukar_final.v
  CHECK_SIGNOFF=build/signoff/chukar-metal
  DESIGN_JSON=metal/design.json
  RESET_X_FLOPS=build/metal/flow/used_cells.txt
  "CLOCK_GROUPS=metal_adc_leaf_*"
)

# The grade: its own constraints through the flow variant, its own
# floorplan as the start, the final netlist with the spare groups, and
# the distance from every flop to its nearest spare group
grade_checks=(
  FLOW_VARIANT=grade
  CHECK_DIR=build/grade/checks
  CHECK_LAYOUT=build/grade/spare
  CHECK_START=build/grade/flow/2_floorplan.odb
  CHECK_SYNTHESIS=build/grade/checks/chukar_final.v
  CHECK_NETLIST=build/grade/checks/chukar_final.v
  CHECK_SIGNOFF=build/signoff/chukar-125
  DESIGN_JSON=grade/design.json
  CLOCK_SDC=constraints/grade/func.sdc
)

# Checks and hand-off views of a layout, against its run's parasitics
layout_checks() {
  case $1 in
    signoff)
      checks "" layout build/signoff/chukar/parasitics
      needs layout ir-maps make ir-maps
      needs layout handoff make handoff-views
      ;;
    eco-signoff)
      checks eco- eco-layout build/signoff/chukar-eco/parasitics "${eco_checks[@]}"
      needs eco-layout eco-handoff make eco-handoff
      ;;
    spare-signoff)
      checks spare- spare-layout build/signoff/chukar-spare/parasitics "${spare_checks[@]}"
      needs spare-layout spare-distance make spare-distance
      needs spare-layout spare-handoff make spare-handoff
      ;;
    metal-signoff)
      checks metal- metal-layout build/signoff/chukar-metal/parasitics "${metal_checks[@]}"
      needs metal-layout metal-fill make metal-fill
      needs metal-layout metal-repeat make metal-repeat
      needs metal-layout metal-handoff make metal-handoff
      ;;
    grade-signoff)
      checks grade- grade-layout build/signoff/chukar-125/parasitics "${grade_checks[@]}"
      needs grade-layout grade-gate make check-gate "${grade_checks[@]}"
      needs grade-layout grade-spare-distance make grade-spare-distance
      needs grade-layout grade-handoff make grade-handoff
      ;;
  esac
}

# ------------------------------------------------------------------
# Sign-off command and checks, layout by layout
# ------------------------------------------------------------------

run_configurations "" layout_checks "${record[@]}"

finish signoff
