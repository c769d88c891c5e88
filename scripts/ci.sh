#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh   Checks of every landing, with a closing count
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Five independent groups run side by side, each at a pinned count of
# cores: the release design's function, the function of the ECO design and
# then of the metal revision, the function of the 125 MHz grade, and the
# flow through placement with its checks for the release and for the
# grade. Within a group the steps run in order.
CI_CORES=${CI_CORES:-3}
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# One step: a name and a command; its output goes to a log of its own,
# and its result line to the group's list. A step of a check on a bad
# input is written "fails PATTERN command": it passes only when the
# command fails with the check's message.
step() {
  local group=$1 name=$2
  shift 2
  local start=$SECONDS
  if [ "$1" = fails ]; then
    local pattern=$2
    shift 2
    if ! "$@" > "$log_dir/$name.log" 2>&1 && grep -q -e "$pattern" "$log_dir/$name.log"; then
      echo "PASS  $name  $((SECONDS - start)) s  (failed as it must)" >> "$log_dir/$group.results"
    else
      echo "FAIL  $name  $((SECONDS - start)) s  (passed on a fault; log: $log_dir/$name.log)" >> "$log_dir/$group.results"
    fi
    return
  fi
  local status=0
  "$@" > "$log_dir/$name.log" 2>&1 || status=$?
  if listed "$name"; then
    if [ $status -ne 0 ] && only_listed "$name"; then
      echo "MISS  $name  $((SECONDS - start)) s  (listed in signoff/pending; log: $log_dir/$name.log)" \
          >> "$log_dir/$group.results"
    else
      echo "FAIL  $name  $((SECONDS - start)) s  (passed, but listed in signoff/pending)" >> "$log_dir/$group.results"
    fi
  elif [ $status -eq 0 ]; then
    echo "PASS  $name  $((SECONDS - start)) s" >> "$log_dir/$group.results"
  else
    echo "FAIL  $name  $((SECONDS - start)) s  (log: $log_dir/$name.log)" >> "$log_dir/$group.results"
  fi
}

# A project check that misses its target is listed in signoff/pending
# under its step's name, with its figure; it then counts as a miss, not
# a failure, and a listed step that passes fails until its row is gone.
# Every finding of the step's log ("FAIL what ...") must be named in the
# row, so that another fault of the same check still fails.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

only_listed() {
  local name=$1 row finding
  row=$(grep "^$name[[:space:]]" signoff/pending)
  [ -n "$(grep '^FAIL ' "$log_dir/$name.log")" ] || return 1
  while read -r _ finding _; do
    [[ " $row " == *" $finding "* ]] || return 1
  done < <(grep '^FAIL ' "$log_dir/$name.log")
}

# Sign-off: a partial run exits 0 when all that it ran passed or is pending
function_checks=lock,design,bench,coverage,mutants

release_function() {
  step release model             python3 -m pytest -q -p no:cacheprovider tests/model
  step release function          signoff run signoff/chukar.toml --only $function_checks -j "$CI_CORES" \
                                     --out build/signoff/ci-function
  step release bench-four-state  make check-bench THREADS="$CI_CORES"
}

# ECO and metal revision: each patched copy of the RTL and bench under its
# own configuration
eco_function() {
  step eco eco-source        make eco-source
  step eco eco-function      signoff run signoff/chukar-eco.toml --only $function_checks -j "$CI_CORES" \
                                 --out build/signoff/ci-eco-function
  step eco eco-four-state    make check-bench DESIGN_JSON=eco/design.json CHECK_DIR=build/eco/checks THREADS="$CI_CORES"
  step eco metal-source      make metal-source
  step eco metal-function    signoff run signoff/chukar-metal.toml --only $function_checks -j "$CI_CORES" \
                                 --out build/signoff/ci-metal-function
  step eco metal-four-state  make check-bench DESIGN_JSON=metal/design.json CHECK_DIR=build/metal/checks \
                                 THREADS="$CI_CORES"
  step eco metal-gate        make check-gate DESIGN_JSON=metal/design.json CHECK_DIR=build/metal/checks \
                                 THREADS="$CI_CORES"
  step eco metal-gate-mutant fails 'GATE FAIL channel 1:' make check-gate DESIGN_JSON=metal/design.json CHECK_DIR=build/metal/checks/mutant \
                                 GATE_FAULT=tests/cases/mutant_threshold_seen.sed THREADS="$CI_CORES"
}

# The grade: release 1.4's RTL with core_clk at 8.0 ns
grade_function() {
  step grade grade-function    signoff run signoff/chukar-125.toml --only $function_checks -j "$CI_CORES" \
                                   --out build/signoff/ci-grade-function
  step grade grade-four-state  make check-bench DESIGN_JSON=grade/design.json CHECK_DIR=build/grade/checks \
                                   THREADS="$CI_CORES"
  step grade grade-gate        make check-gate DESIGN_JSON=grade/design.json CHECK_DIR=build/grade/checks \
                                   THREADS="$CI_CORES"
  step grade grade-gate-mutant fails 'GATE FAIL channel 1:' make check-gate DESIGN_JSON=grade/design.json \
                                   CHECK_DIR=build/grade/checks/mutant GATE_FAULT=tests/cases/mutant_threshold_seen.sed \
                                   THREADS="$CI_CORES"
}

grade_layout() {
  step grade-layout grade-place             make grade-ci-place THREADS="$CI_CORES"
  step grade-layout grade-floorplan         make grade-check-floorplan THREADS="$CI_CORES"
  step grade-layout grade-equivalence       make grade-equivalence THREADS="$CI_CORES"
  step grade-layout grade-chip-equivalence  make grade-equivalence-top THREADS="$CI_CORES"
  step grade-layout grade-early             signoff run signoff/chukar-125.toml --early build/grade/flow/3_place.def \
                                                -j "$CI_CORES" --out build/signoff/ci-grade-early
}

layout() {
  step layout place             make ci-place THREADS="$CI_CORES"
  step layout floorplan         make check-floorplan THREADS="$CI_CORES"
  step layout equivalence       make equivalence THREADS="$CI_CORES"
  step layout chip-equivalence  make equivalence-top THREADS="$CI_CORES"
  step layout early             signoff run signoff/chukar.toml --early build/flow/3_place.def -j "$CI_CORES" \
                                    --out build/signoff/ci-early
}

# Both grade groups read the grade's patched RTL, which is made once
# before them, since two makes would both write it
start=$SECONDS
step grade grade-source make grade-source
release_function &
eco_function &
grade_function &
layout &
grade_layout &
wait

groups=(release eco grade layout grade-layout)
passed=0
failed=0
missed=0
failures=""
for group in "${groups[@]}"; do
  if [ ! -s "$log_dir/$group.results" ]; then
    echo "FAIL  $group  no result"
    failed=$((failed + 1))
    failures="$failures $group"
    continue
  fi
  while read -r verdict name rest; do
    echo "$verdict  $name  $rest"
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    elif [ "$verdict" = MISS ]; then
      missed=$((missed + 1))
      grep -m 3 -e FAIL -e MISS "$log_dir/$name.log"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      tail -n 20 "$log_dir/$name.log"
    fi
  done < "$log_dir/$group.results"
done

echo "ci: failed:${failures:- none}"
echo "$passed passed, $missed listed misses, $failed failed in $((SECONDS - start)) s, five groups of $CI_CORES cores side by side"
test "$failed" -eq 0
