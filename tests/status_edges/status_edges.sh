#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# status_edges.sh
# Builds and runs the STATUS stop request unit testbench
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
work=${work:-build/status_edges}

fail() {
  echo "STATUS EDGES FAIL: $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
[ -d "$rtl" ] || fail "missing RTL folder $rtl"
sources=(
  "$rtl/common/lpm_pkg.sv"
  "$rtl/common/lpm_sync.sv"
  "$rtl/common/lpm_reset_sync.sv"
  "$rtl/top/ring_node.sv"
  tests/status_edges/status_edges_tb.sv
)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

rm -rf "$work/obj"
mkdir -p "$work"

# -- Build ------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -Wno-ZERODLY --build-jobs 2 \
  --Mdir "$work/obj" --top-module status_edges_tb -o status_edges_tb "${sources[@]}" > "$work/build.log" 2>&1 \
  || { grep "^%" "$work/build.log" | head -20; fail "build errors, see $work/build.log"; }

# -- Run ----------------------------------------------------------------------

timeout 120 "$work/obj/status_edges_tb" +verilator+quiet +seed="$seed" > "$work/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|INFO)" "$work/sim.log"
[ $status -eq 0 ] || fail "simulation exited with status $status, see $work/sim.log"

# Verilator's own closing lines start with "- "
last=$(grep -v "^- " "$work/sim.log" | tail -n 1)
case "$last" in
  "STATUS EDGES PASS")  echo "$last" ;;
  "STATUS EDGES FAIL"*) echo "$last"; exit 1 ;;
  *)                    fail "no verdict at the end of $work/sim.log" ;;
esac
