#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# park_drain.sh
# Builds and runs the parked result drain testbench
# ---------------------------------------------------------------------------
set -uo pipefail

usage="usage: $0 --answer-bound N --write-bound N [--rtl DIR] [--work DIR] [--seed N]"
rtl=
work=
seed=1
answer_bound=
write_bound=
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "$usage"; exit 2; }
  case "$1" in
    --rtl)          rtl=$(realpath -m "$2") ;;
    --work)         work=$(realpath -m "$2") ;;
    --seed)         seed=$2 ;;
    --answer-bound) answer_bound=$2 ;;
    --write-bound)  write_bound=$2 ;;
    *)              echo "$usage"; exit 2 ;;
  esac
  shift 2
done

# Options name paths from the caller's folder, defaults from the checkout
cd "$(dirname "$0")/../.."
rtl=${rtl:-rtl}
work=${work:-build/checks/park_drain}

fail() {
  echo "PARK DRAIN FAIL: $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v tclsh >/dev/null || fail "tclsh not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$rtl" ] || fail "missing RTL folder $rtl"
[[ "$answer_bound" =~ ^[0-9]+$ && "$write_bound" =~ ^[0-9]+$ ]] || fail "answer and write bounds must be given"

rm -rf "$work/obj"
mkdir -p "$work"

# -- Models -------------------------------------------------------------------

# The kit's clock gate and multiplexer cells prepared as the storm prepares
# them, and the kit's SRAM models in their functional form
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
tclsh scripts/storm/cell_models.tcl "$cells/sg13g2_stdcell.v" "$work/cells.v" > "$work/cell_models.log" 2>&1 \
  || { tail -n 1 "$work/cell_models.log"; fail "cell models not prepared, see $work/cell_models.log"; }

sources=(
  "$cells/sg13g2_udp.v"
  "$work/cells.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$rtl/common/lpm_pkg.sv"
)
for source in "$rtl"/common/*.sv "$rtl"/channel/*.sv "$rtl"/top/*.sv; do
  [ "$source" = "$rtl/common/lpm_pkg.sv" ] || sources+=("$source")
done
sources+=(
  tb/lpm_ref_pkg.sv
  tb/lpm_tb_pkg.sv
  tb/lpm_mc_model.sv
  tests/park_drain/park_drain_tb.sv
)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# -- Build ------------------------------------------------------------------

# The kit models carry lint warnings of their own, which are not fatal here
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --build-jobs 2 -O1 \
  --output-split-cfuncs 1000 --Mdir "$work/obj" --top-module park_drain_tb -o park_drain_tb "${sources[@]}" \
  > "$work/build.log" 2>&1 \
  || { grep "^%Error" "$work/build.log" | head -20; fail "build errors, see $work/build.log"; }

# -- Runs ---------------------------------------------------------------------

# One run per configuration, two at a time. The periodic run is the
# longest, so the other three run one after another beside it.
names=("equal clocks" "mclk1 to mclk3 fast" "mclk0, mclk2 and mclk3 fast" "periodic rsp_ready")
run() {
  timeout 300 "$work/obj/park_drain_tb" +verilator+quiet +verilator+seed+"$seed" +seed="$seed" \
    +config="$1" +answer_bound="$answer_bound" +write_bound="$write_bound" > "$work/config$1.log" 2>&1
}
run 3 &
for configuration in 0 1 2; do
  run "$configuration"
done
wait

failed=0
first=
for configuration in 0 1 2 3; do
  log="$work/config$configuration.log"
  grep -E "^(INFO|ERROR)" "$log" | sed "s/^/[${names[$configuration]}] /"

  # Verilator's own closing lines start with "- "
  last=$(grep -v "^- " "$log" | tail -n 1)
  case "$last" in
    "PARK DRAIN PASS")
      echo "[${names[$configuration]}] $last" ;;
    "PARK DRAIN FAIL: "*)
      echo "[${names[$configuration]}] $last"
      failed=$((failed + 1))
      [ -n "$first" ] || first="${names[$configuration]}, ${last#PARK DRAIN FAIL: }" ;;
    *)
      echo "[${names[$configuration]}] no verdict at the end of $log"
      failed=$((failed + 1))
      [ -n "$first" ] || first="${names[$configuration]}, no verdict" ;;
  esac
done

[ $failed -eq 0 ] || fail "$failed of 4 runs, first: $first"
echo "PARK DRAIN PASS"
