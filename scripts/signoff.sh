#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff.sh   Sign-off of the die at both grades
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
  "signoff/chukar-115.toml  build/signoff/chukar-115  signoff-115  layout"
  "signoff/chukar-125.toml  build/signoff/chukar-125  signoff-125  layout"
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

# The release 1.1 layout, whose die, pads and pins the frozen table of
# each grade compares, against the sums of its record; then the die
step layout-1.1  make build/flow/6_final.odb
needs layout-1.1 same-layout-1.1  sha256sum --check runs/release-1.1.sha256
step layout  make grade-final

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

# The die: its flow variant, its own floorplan as the start, the final
# netlist with the spare groups, and each grade's constraints, bench
# period and sign-off parasitics
die_checks=(
  FLOW_VARIANT=grade
  CHECK_LAYOUT=build/grade/spare
  CHECK_START=build/grade/flow/2_floorplan.odb
)

checks_115=(
  "${die_checks[@]}"
  FLOW_SDC_DIR=constraints
  CHECK_DIR=build/grade/checks-115
  CHECK_SYNTHESIS=build/grade/checks-115/chukar_final.v
  CHECK_NETLIST=build/grade/checks-115/chukar_final.v
  CHECK_SIGNOFF=build/signoff/chukar-115
  DESIGN_JSON=grade/design-115.json
  CLOCK_SDC=constraints/func.sdc
)

checks_125=(
  "${die_checks[@]}"
  CHECK_DIR=build/grade/checks
  CHECK_SYNTHESIS=build/grade/checks/chukar_final.v
  CHECK_NETLIST=build/grade/checks/chukar_final.v
  CHECK_SIGNOFF=build/signoff/chukar-125
  DESIGN_JSON=grade/design.json
  CLOCK_SDC=constraints/grade/func.sdc
)

# Checks and hand-off views of each grade, against its run's parasitics;
# the gate check, the repair runs and the spare distance once, on the
# faster grade
layout_checks() {
  case $1 in
    signoff-115)
      checks 115- layout build/signoff/chukar-115/parasitics "${checks_115[@]}"
      needs layout 115-handoff make grade-handoff-115
      ;;
    signoff-125)
      checks 125- layout build/signoff/chukar-125/parasitics "${checks_125[@]}"
      needs layout gate make check-gate "${checks_125[@]}"
      needs layout repair make check-repair "${checks_125[@]}"
      needs layout spare-distance make grade-spare-distance
      needs layout 125-handoff make grade-handoff
      ;;
  esac
}

# ------------------------------------------------------------------
# Sign-off command and checks, layout by layout
# ------------------------------------------------------------------

run_configurations "" layout_checks "${record[@]}"

finish signoff
