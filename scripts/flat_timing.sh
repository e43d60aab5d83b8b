#!/usr/bin/env bash
# =============================================================================
# flat_timing.sh  Flat timing sessions over modes and corners
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out_dir=${FLAT_OUT_DIR:-build/flat_timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
time_limit=${FLAT_TIME_LIMIT:-3600}
threads=4

for tool in sta timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL flat timing: $tool is not installed"; exit 1; }
done
mkdir -p "$out_dir" || { echo "FAIL flat timing: cannot create $out_dir"; exit 1; }

# One session a mode and corner, since mixed corners corrupt clock latencies
status=0
for mode in $modes; do
  for corner in $corners; do
    log=$out_dir/${mode}_${corner}.log
    start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT_DIR=$out_dir \
      timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit \
      scripts/flat_timing.tcl > "$log" 2>&1
    code=$?
    seconds=$((SECONDS - start))
    echo "session status $code after $seconds s" >> "$log"
    verdict=$(grep -E "^(PASS|FAIL) $mode $corner\b" "$log" | tail -n 1)
    warnings=$(grep -cE "^(Warning|Error)" "$log")

    # A warning may stand for a constraint or net that was dropped
    if [ $code -eq 0 ] && [[ $verdict == PASS* ]] && [ "$warnings" -eq 0 ]; then
      echo "$verdict"
      continue
    fi
    status=1
    if [ $code -eq 0 ] && [[ $verdict == PASS* ]]; then
      echo "FAIL${verdict#PASS} ($warnings tool warnings, see $log)"
    elif [ $code -eq 1 ] && [[ $verdict == FAIL* ]]; then
      echo "$verdict"
    elif [ $code -eq 124 ]; then
      echo "FAIL $mode $corner (no verdict within $time_limit s, see $log)"
    else
      echo "FAIL $mode $corner (session ended with status $code, see $log)"
    fi
  done
done
exit $status
