#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# stop_control.sh
# Builds and runs the withdrawn stop unit testbench
# ---------------------------------------------------------------------------
set -uo pipefail

usage="usage: $0 [--rtl DIR] [--work DIR] [--seed N]"
rtl=
work=
seed=1
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "$usage"; exit 2; }
  case "$1" in
    --rtl)  rtl=$(realpath -m "$2") ;;
    --work) work=$(realpath -m "$2") ;;
    --seed) seed=$2 ;;
    *)      echo "$usage"; exit 2 ;;
  esac
  shift 2
done

# Options name paths from the caller's folder, defaults from the checkout
cd "$(dirname "$0")/../.."
rtl=${rtl:-rtl}
work=${work:-build/checks/stop_control}

fail() {
  echo "STOP CONTROL FAIL: $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v tclsh >/dev/null || fail "tclsh not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$rtl" ] || fail "missing RTL folder $rtl"

rm -rf "$work/obj"
mkdir -p "$work"

# -- Kit models ---------------------------------------------------------------

# The clock gate and multiplexer cells, prepared for Verilator as the storm
# prepares them
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
tclsh scripts/storm/cell_models.tcl "$cells/sg13g2_stdcell.v" "$work/cells.v" > "$work/cell_models.log" 2>&1 \
  || { tail -n 1 "$work/cell_models.log"; fail "cell models not prepared, see $work/cell_models.log"; }

sources=(
  "$cells/sg13g2_udp.v"
  "$work/cells.v"
  "$rtl/common/lpm_pkg.sv"
  "$rtl/common/lpm_sync.sv"
  "$rtl/common/lpm_reset_sync.sv"
  "$rtl/common/lpm_clock_gate.sv"
  "$rtl/common/lpm_clock_mux.sv"
  "$rtl/top/ring_node.sv"
  "$rtl/top/clock_reset_ctrl.sv"
  "$rtl/channel/chan_ctrl.sv"
  tests/stop_control/stop_control_tb.sv
)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# -- Build ------------------------------------------------------------------

# The kit models carry lint warnings of their own, which are not fatal here
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --build-jobs 2 --Mdir "$work/obj" \
  --top-module stop_control_tb -o stop_control_tb "${sources[@]}" > "$work/build.log" 2>&1 \
  || { grep "^%Error" "$work/build.log" | head -20; fail "build errors, see $work/build.log"; }

# -- Run ----------------------------------------------------------------------

timeout 300 "$work/obj/stop_control_tb" +verilator+quiet +seed="$seed" > "$work/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|INFO)" "$work/sim.log"
[ $status -eq 0 ] || fail "simulation exited with status $status, see $work/sim.log"

# Verilator's own closing lines start with "- "
last=$(grep -v "^- " "$work/sim.log" | tail -n 1)
case "$last" in
  "STOP CONTROL PASS")  echo "$last" ;;
  "STOP CONTROL FAIL"*) echo "$last"; exit 1 ;;
  *)                    fail "no verdict at the end of $work/sim.log" ;;
esac
