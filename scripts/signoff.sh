#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff.sh   Full sign-off run and the project's own checks
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff/chukar
log_dir=build/signoff/logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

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
  fi
  tail -n 3 "$log_dir/$name.log"
}

# Layout to GDS
step layout      make final

# Sign-off command; OPEN counts as a pass here, its open items are listed
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
step signoff     signoff run signoff/chukar.toml --out "$out" "${record[@]}"

# Project checks on the final design, with sign-off's typical parasitics
spef=$(ls "$out"/parasitics/typ*.spef 2>/dev/null | head -n 1)
step gating      make check-gating
step power       make check-power POWER_SPEF="$spef"
step reset-x     make check-reset-x
step scan-flush  make check-scan-flush
step bist        make check-bist
step ir-maps     make ir-maps
step ir-scaled   make ir-scaled
step utilization make utilization
step clock-trees make clock-trees CLOCK_SPEF_SLOW="$out/parasitics/slow_1p08V_125C.spef" \
                 CLOCK_SPEF_FAST="$out/parasitics/fast_1p32V_m40C.spef"
step adc-window  make adc-window

echo "signoff: failed:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
