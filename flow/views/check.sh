#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check.sh
# Boundary SDCs read back with the views
# ---------------------------------------------------------------------------
set -uo pipefail

views=build/views
out=build/views/check
levels="lpm_channel intrados_lpm"
modes="func shift"
corners="slow typ fast"
threads=2

usage() {
  echo "usage: $0 [--views DIR] [--out DIR] [--levels LIST] [--modes LIST] [--corners LIST]"
  echo "          [--sdc LEVEL.MODE=FILE]... [--threads N]"
  exit 2
}

declare -A sdc
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --views)   views=$2 ;;
    --out)     out=$2 ;;
    --levels)  levels=$2 ;;
    --modes)   modes=$2 ;;
    --corners) corners=$2 ;;
    --sdc)     sdc[${2%%=*}]=${2#*=} ;;
    --threads) threads=$2 ;;
    *)         usage ;;
  esac
  shift 2
done

for tool in sta openroad; do
  command -v $tool >/dev/null || { echo "VIEWS CHECK FAIL: $tool is not installed"; exit 1; }
done

# -- Sessions ---------------------------------------------------------------

# Each session that compares port slack first times the ports under the
# level's own SDC, in OpenROAD as sign-off reads it: there the SDC helpers
# leave the hard blocks out of a clock's mean arrival and count the own
# SDC's budgets from a register. The typical corner compares none.
run_tool() {
  local tool=$1 script=$2 log=$3 verdict_pattern=$4
  "$tool" -no_init -no_splash -exit -threads "$threads" "$script" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^$verdict_pattern (PASS|FAIL)" "$log" | tail -1)
  if [ $status -ne 0 ] || [[ "$verdict" != *" PASS"* ]]; then
    [ -n "$verdict" ] || verdict="$verdict_pattern FAIL: sta ended with status $status and no verdict"
    echo "$verdict"
    return 1
  fi
  echo "$verdict"
}

failed=0
count=0
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      session=$out/${level}_${mode}_$corner
      mkdir -p "$session"
      start=$SECONDS
      export VIEWS_LEVEL=$level VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_OUT=$views
      export VIEWS_REFERENCE=$session/reference.txt
      export VIEWS_SDC=${sdc[$level.$mode]:-constraints/boundary/$level.$mode.sdc}
      rm -f "$VIEWS_REFERENCE"

      verdict=""
      status=0
      if [ "$corner" != typ ]; then
        verdict=$(run_tool openroad flow/views/reference.tcl "$session/reference.log" "VIEWS REFERENCE $level $mode $corner") \
          || status=1
      fi
      if [ $status -eq 0 ]; then
        verdict=$(run_tool sta flow/views/check.tcl "$session/check.log" "VIEWS CHECK $level $mode $corner") || status=1
      fi
      [ $status -eq 0 ] || failed=$((failed + 1))
      count=$((count + 1))
      echo "$verdict ($((SECONDS - start)) s, $session)"
    done
  done
done

# -- Verdict ------------------------------------------------------------------

if [ $count -eq 0 ]; then
  echo "VIEWS CHECK FAIL: no session was run"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "VIEWS CHECK FAIL: $failed of $count sessions"
  exit 1
fi
echo "VIEWS CHECK PASS: $count sessions"
