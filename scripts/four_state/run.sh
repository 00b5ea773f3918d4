#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh
# Four-state reset simulation of intrados_lpm in Icarus
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

out="${1:-build/four_state}"
mkdir -p "$out"

fail() {
  echo "FOUR-STATE FAIL: $1"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# RTL as the design file lists it
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/intrados_lpm.json"))["files"]))') \
  || fail "cannot read designs/intrados_lpm.json"

# Kit models, read where they lie
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# FUNCTIONAL selects the SRAM models without timing checks. Icarus reports
# each conditional edge path of the cell models as unsupported; those lines
# carry no delay here and are left out of the log's summary.
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
  scripts/four_state/four_state_tb.sv $rtl "${models[@]}" > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; fail "compile errors, see $out/compile.log"; }

timeout 300 vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E "^(ERROR|CHECKED)" "$out/sim.log" | head -40
[ $status -eq 0 ] || fail "vvp exited with status $status, see $out/sim.log"

last=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$out/sim.log" | tail -1)
[ "$last" = "FOUR-STATE PASS" ] || fail "see $out/sim.log"
echo "FOUR-STATE PASS"
