#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_flat_timing.sh
# Flat timing sessions for every mode and corner
# ---------------------------------------------------------------------------
set -uo pipefail

out=build/flat_timing
modes="func shift"
corners="slow fast"
threads=2

usage() {
  echo "usage: $0 [--out DIR] [--views DIR] [--top-netlist FILE] [--channel-netlist FILE]"
  echo "          [--spef top|channel|u_channelN=FILE]..."
  echo "          [--modes LIST] [--corners LIST] [--threads N]"
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --out)               out=$2 ;;
    --views)             export FLAT_VIEWS=$2 ;;
    --top-netlist)       export FLAT_TOP_NETLIST=$2 ;;
    --channel-netlist)   export FLAT_CHANNEL_NETLIST=$2 ;;
    --spef)              export "FLAT_SPEF_${2%%=*}=${2#*=}" ;;
    --modes)             modes=$2 ;;
    --corners)           corners=$2 ;;
    --threads)           threads=$2 ;;
    *)                   usage ;;
  esac
  shift 2
done

command -v sta >/dev/null || { echo "FLAT TIMING FAIL: sta is not installed"; exit 1; }

# -- Sessions ---------------------------------------------------------------

failed=0
count=0
for mode in $modes; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    mkdir -p "$session"
    start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$session \
      sta -no_init -no_splash -exit -threads "$threads" scripts/flat_timing/flat_timing.tcl \
      > "$session/session.log" 2>&1
    status=$?
    verdict=$(grep -E "^FLAT TIMING $mode $corner (PASS|FAIL)" "$session/session.log" | tail -1)

    # A session that crashed or ended without its verdict has failed
    if [ $status -ne 0 ] || [[ "$verdict" != *" PASS" ]]; then
      failed=$((failed + 1))
      [ -n "$verdict" ] || verdict="FLAT TIMING $mode $corner FAIL: sta ended with status $status and no verdict"
    fi
    count=$((count + 1))
    echo "$verdict ($((SECONDS - start)) s, $session/session.log)"
  done
done

# -- Verdict ------------------------------------------------------------------

if [ $count -eq 0 ]; then
  echo "FLAT TIMING FAIL: no session was run"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL: $failed of $count sessions"
  exit 1
fi
echo "FLAT TIMING PASS: $count sessions"
