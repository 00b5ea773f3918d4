#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# drain_order.sh
# Builds and runs the drain order unit testbench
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
work=${work:-build/checks/drain_order}

fail() {
  echo "DRAIN ORDER FAIL: $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
[ -d "$rtl" ] || fail "missing RTL folder $rtl"

sources=(
  "$rtl/channel/first_one.sv"
  "$rtl/channel/rr_picker.sv"
  "$rtl/channel/issue.sv"
  tests/drain_order/drain_order_tb.sv
)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

mkdir -p "$work"

# -- Build and run at the planned and the smallest thread count -------------

verdicts=()
for threads in 128 64; do
  rm -rf "$work/obj$threads"
  verilator --binary --timing --timescale 1ns/1ps --build-jobs 2 --Mdir "$work/obj$threads" -GTHREADS=$threads \
    --top-module drain_order_tb -o drain_order_tb "${sources[@]}" > "$work/build$threads.log" 2>&1 \
    || { grep "^%Error" "$work/build$threads.log" | head -20
         fail "build errors at $threads threads, see $work/build$threads.log"; }

  timeout 300 "$work/obj$threads/drain_order_tb" +verilator+quiet +seed="$seed" > "$work/sim$threads.log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL|INFO)" "$work/sim$threads.log"
  [ $status -eq 0 ] || fail "simulation at $threads threads exited with status $status, see $work/sim$threads.log"

  # Verilator's own closing lines start with "- "
  last=$(grep -v "^- " "$work/sim$threads.log" | tail -n 1)
  case "$last" in
    "DRAIN ORDER PASS" | "DRAIN ORDER FAIL"*) verdicts+=("$last") ;;
    *) fail "no verdict at the end of $work/sim$threads.log" ;;
  esac
done

for verdict in "${verdicts[@]}"; do
  [ "$verdict" = "DRAIN ORDER PASS" ] || { echo "$verdict"; exit 1; }
done
echo "DRAIN ORDER PASS"
