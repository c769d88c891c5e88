#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh   Checks of every landing, with a closing count
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Three independent groups run side by side, each at a pinned count of
# cores: the release design's function, the function of the ECO design and
# then of the metal revision, and the flow through placement with its
# checks. Within a group the steps run in order.
CI_CORES=${CI_CORES:-4}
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
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s" >> "$log_dir/$group.results"
  else
    echo "FAIL  $name  $((SECONDS - start)) s  (log: $log_dir/$name.log)" >> "$log_dir/$group.results"
  fi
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

layout() {
  step layout place             make ci-place THREADS="$CI_CORES"
  step layout floorplan         make check-floorplan THREADS="$CI_CORES"
  step layout equivalence       make equivalence THREADS="$CI_CORES"
  step layout chip-equivalence  make equivalence-top THREADS="$CI_CORES"
  step layout early             signoff run signoff/chukar.toml --early build/flow/3_place.def -j "$CI_CORES" \
                                    --out build/signoff/ci-early
}

start=$SECONDS
release_function &
eco_function &
layout &
wait

groups=(release eco layout)
passed=0
failed=0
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
    else
      failed=$((failed + 1))
      failures="$failures $name"
      tail -n 20 "$log_dir/$name.log"
    fi
  done < "$log_dir/$group.results"
done

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed in $((SECONDS - start)) s, three groups of $CI_CORES cores side by side"
test "$failed" -eq 0
