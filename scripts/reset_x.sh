#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_x.sh   Four-state reset check on RTL and netlist
# ------------------------------------------------------------------
set -euo pipefail

# SIMULATE is the simulator's command line, which takes an option file
# (-f) and a top (-top). DESIGN_JSON may name another design description
# for the RTL, RESET_X_RTL and RESET_X_NETLIST other sources, and the
# arguments pick the views (rtl, netlist). RESET_X_FLOPS may name a file
# whose lines "late_flop NAME" give netlist flip-flops whose Q must be
# known after reset as well.
: "${SIMULATE:?no simulator command line}"
rtl_dir=${RESET_X_RTL:-rtl}
netlist=${RESET_X_NETLIST:-build/synth/chukar.v}
design_json=${DESIGN_JSON:-design.json}
out=${RESET_X_DIR:-build/checks/reset_x}
views=${*:-rtl netlist}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Harness and kit models common to both views
common() {
  echo "-DFUNCTIONAL"
  echo tests/reset_x/reset_x_pkg.sv
  echo tests/reset_x/reset_x_probe.sv
  echo tests/reset_x/reset_x_tb.sv
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
}

failed=""
for view in $views; do
  case $view in
    rtl)
      python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json" \
        | sed "s|^rtl/|$rtl_dir/|" > "$out/$view.f"
      ;;
    netlist)
      test -f "$netlist" || { echo "RESET-X FAIL $view: no netlist $netlist"; failed="$failed $view"; continue; }
      printf '%s\n' "$netlist" tests/netlist/bondpad_70x70.v > "$out/$view.f"
      if [ -n "${RESET_X_FLOPS:-}" ]; then
        flops=$(awk '$1 == "late_flop" {print $2}' "$RESET_X_FLOPS" 2>/dev/null) || true
        if [ -z "$flops" ]; then
          echo "RESET-X FAIL $view: no late_flop line in ${RESET_X_FLOPS}"
          failed="$failed $view"
          continue
        fi
        {
          echo "module reset_x_extra;"
          index=0
          for flop in $flops; do
            echo "  reset_x_probe #(.WIDTH(1), .NAMES(\"$flop/Q\")) u_$index (.pins(reset_x_tb.dut.$flop.Q));"
            index=$((index + 1))
          done
          echo "endmodule"
        } > "$out/extra_probes.sv"
        echo "-DRESET_X_EXTRA=$(echo $flops | wc -w)" >> "$out/$view.f"
        echo "$out/extra_probes.sv" >> "$out/$view.f"
      fi
      ;;
    *)
      echo "RESET-X FAIL: unknown view $view"
      exit 1
      ;;
  esac
  common >> "$out/$view.f"

  # Only a clean exit whose last verdict is a pass counts
  status=0
  timeout 900 $SIMULATE -f "$out/$view.f" -top reset_x_tb > "$out/$view.log" 2>&1 || status=$?
  grep '^RESET-X' "$out/$view.log" | sed "s/^/$view: /" || true
  if [ $status -ne 0 ] || [ "$(grep '^RESET-X \(PASS\|FAIL\)' "$out/$view.log" | tail -1)" != "RESET-X PASS" ]; then
    echo "RESET-X FAIL $view (exit $status, log $out/$view.log)"
    failed="$failed $view"
  fi
done

if [ -n "$failed" ]; then
  exit 1
fi
echo "RESET-X PASS $views"
