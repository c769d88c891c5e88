#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh   Checks of every landing, with a closing count
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

# One step: a name and a command; its output goes to a log of its own
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  $((SECONDS - start)) s  (log: $log_dir/$name.log)"
    tail -n 20 "$log_dir/$name.log"
  fi
}

# Sign-off: a partial run exits 0 when all that it ran passed or is pending
signoff_step() {
  local out=$1
  shift
  signoff run signoff/chukar.toml "$@" --out "$out"
}

step model             python3 -m pytest -q -p no:cacheprovider tests/model
step function          signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants
step bench-four-state  make check-bench

# ECO: the patched copy of the RTL and bench under its own configuration
step eco-source        make eco-source
step eco-function      signoff run signoff/chukar-eco.toml --only lock,design,bench --out build/signoff/ci-eco-function
step eco-four-state    make check-bench DESIGN_JSON=eco/design.json CHECK_DIR=build/eco/checks

step place             make ci-place
step floorplan         make check-floorplan
step equivalence       make equivalence
step chip-equivalence  make equivalence-top
step early             signoff_step build/signoff/ci-early --early build/flow/3_place.def

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
