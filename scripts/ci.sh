#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh   Checks of every landing, with a closing count
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Five independent groups run side by side, each at a pinned count of
# cores: the die's function at each grade, the repair runs, and the flow
# through placement with its checks. Within a group the steps run in
# order.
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
# Every finding of the step's log ("FAIL what figure ...") must stand in
# the row as its kind and figure ("what figure"), so that another fault
# of the same check still fails. A finding that gives its target
# ("target T") may lie nearer to it than the listed figure, one without
# a target must give the listed figure itself, and one without a figure
# must stand in the row whole.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

only_listed() {
  local name=$1 row
  row=$(grep "^$name[[:space:]]" signoff/pending)
  grep -q '^FAIL ' "$log_dir/$name.log" || return 1
  grep '^FAIL ' "$log_dir/$name.log" | python3 -c '
import re, sys

number = r"-?[0-9]+(?:\.[0-9]+)?"
row = " ".join(sys.argv[1].split())
for line in sys.stdin:
    finding = " ".join(line.split()[1:])
    first = re.search(r"(?:^| )(" + number + r")(\S*)", finding)
    if first is None:
        if finding not in row:
            sys.exit(1)
        continue
    kind = finding[:first.start(1)].strip()
    figure = float(first.group(1))
    unit = re.escape(first.group(2).rstrip(",;"))
    listed = re.search(r"(?:^| )" + re.escape(kind) + " (" + number + ")" + unit + r"(?:[ ,;:]|$)", row)
    if not kind or listed is None:
        sys.exit(1)
    figure_listed = float(listed.group(1))
    target = re.search(r"\btarget (" + number + ")", finding[first.end():])
    if target is None:
        if figure != figure_listed:
            sys.exit(1)
    elif abs(figure - float(target.group(1))) > abs(figure_listed - float(target.group(1))):
        sys.exit(1)
' "$row"
}

# Sign-off: a partial run exits 0 when all that it ran passed or is pending
function_checks=lock,design,bench,coverage,mutants

# The die's RTL at 115 MHz and at 125 MHz, each under its grade's
# configuration
function_115() {
  step release model              python3 -m pytest -q -p no:cacheprovider tests/model
  step release function-115       signoff run signoff/chukar-115.toml --only $function_checks -j "$CI_CORES" \
                                      --out build/signoff/ci-function-115
  step release four-state-115     make check-bench DESIGN_JSON=grade/design-115.json CHECK_DIR=build/grade/checks-115 \
                                      THREADS="$CI_CORES"
}

function_125() {
  step grade function-125    signoff run signoff/chukar-125.toml --only $function_checks -j "$CI_CORES" \
                                 --out build/signoff/ci-function-125
  step grade four-state-125  make check-bench DESIGN_JSON=grade/design.json CHECK_DIR=build/grade/checks \
                                 THREADS="$CI_CORES"
}

# The idle gate check and the repair runs, each also on a fault that it
# must find: the threshold_seen mutant, and the RTL without the repair
checks() {
  step checks gate           make check-gate DESIGN_JSON=grade/design.json CHECK_DIR=build/grade/checks \
                                 THREADS="$CI_CORES"
  step checks gate-mutant    fails 'GATE FAIL channel 1:' make check-gate DESIGN_JSON=grade/design.json \
                                 CHECK_DIR=build/grade/checks/mutant GATE_FAULT=tests/cases/mutant_threshold_seen.sed \
                                 THREADS="$CI_CORES"
  step checks repair         make check-repair DESIGN_JSON=grade/design.json CHECK_DIR=build/grade/checks \
                                 THREADS="$CI_CORES"
  step checks repair-undone  fails 'REPAIR FAIL: settings_stopped reset_pulses' make check-repair DESIGN_JSON=grade/design.json \
                                 CHECK_DIR=build/grade/checks/undone REPAIR_UNDO=eco/repair/rtl.patch THREADS="$CI_CORES"
}

layout() {
  step layout place             make grade-ci-place THREADS="$CI_CORES"
  step layout grade-floorplan   make grade-check-floorplan THREADS="$CI_CORES"
  step layout equivalence       make grade-equivalence THREADS="$CI_CORES"
  step layout chip-equivalence  make grade-equivalence-top THREADS="$CI_CORES"
}

# Both early runs read the placed die, which is made before the groups
early() {
  step early early-125        signoff run signoff/chukar-125.toml --early build/grade/flow/3_place.def \
                                  -j "$CI_CORES" --out build/signoff/ci-early-125
  step early early-115        signoff run signoff/chukar-115.toml --early build/grade/flow/3_place.def \
                                  -j "$CI_CORES" --out build/signoff/ci-early-115
}

# Every group reads the die's patched RTL, and the early group its
# placement, so both are made before the groups start, since two makes
# would both write them
start=$SECONDS
step layout grade-source make grade-source
step layout grade-place make grade-place THREADS="$CI_CORES"
function_115 &
function_125 &
checks &
layout &
early &
wait

groups=(release grade checks layout early)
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
