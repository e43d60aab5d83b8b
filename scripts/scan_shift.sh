#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh  Scan shift simulation of the placed levels
# =============================================================================
set -uo pipefail

usage() {
  cat <<'TEXT'
Usage: scripts/scan_shift.sh [options] [partition] [top]

Shifts random data through every scan chain of the placed database of each
level (both by default) and checks what comes out. The testbench also checks
that scan_en and test_mode change only at least 10 ns before the next rising
edge of clk or clk_ctl and at least 1 ns after the previous one.

  --odb FILE      placed database of a single level
  --netlist FILE  netlist to simulate instead of the database's
  --out DIR       work folder (default build/scan_shift)
  --case FILE     paste a stimulus from tests/cases/scan_shift/ into the
                  testbench; the control check must then fail, and the level
                  passes only if it does (one group is simulated)

Example of the expected failure:
  scripts/scan_shift.sh --out build/scan_case --case tests/cases/scan_shift/scan_en_late_capture.svh partition
TEXT
}

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
out_root=build/scan_shift
time_limit=180
jobs=4

odb_override=""
netlist_override=""
case_file=""
levels=()
while [ $# -gt 0 ]; do
  case "$1" in
    --odb)     odb_override=$2; shift 2 ;;
    --netlist) netlist_override=$2; shift 2 ;;
    --out)     out_root=$2; shift 2 ;;
    --case)    case_file=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    partition|top) levels+=("$1"); shift ;;
    *) echo "SCAN FAIL: unknown argument $1"; exit 2 ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(partition top)
if [ -n "$case_file" ] && [ ! -f "$case_file" ]; then
  echo "SCAN FAIL: case $case_file is missing"
  exit 2
fi
if [ ${#levels[@]} -gt 1 ] && [ -n "$odb_override$netlist_override" ]; then
  echo "SCAN FAIL: --odb and --netlist need a single level"
  exit 2
fi

for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "SCAN FAIL: $tool is not installed"; exit 1; }
done

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
run_level() {
  local level=$1 odb top clocks high expected
  case "$level" in
    partition)
      odb=build/l1i_partition/3_place.odb
      top=l1i_partition
      clocks=clk
      high=scan_en,rst_n
      expected=4 ;;
    top)
      odb=build/l1i_top/results/asap7/l1i_top/base/3_place.odb
      top=l1i_top
      clocks=clk,clk_ctl
      high=scan_en,test_mode,rst_core_n,rst_ctl_n
      expected=36 ;;
  esac
  [ -n "$odb_override" ] && odb=$odb_override

  local work="$out_root/$level"
  rm -rf "$work"
  mkdir -p "$work"
  echo "== $level: $odb"
  if [ ! -f "$odb" ]; then
    echo "SCAN FAIL: $odb is missing"
    return 1
  fi

  # Netlist and chains
  if ! SCAN_ODB="$odb" SCAN_OUT="$work" timeout $time_limit \
       openroad -no_init -threads 1 -exit scripts/scan_chains.tcl > "$work/chains.log" 2>&1; then
    tail -20 "$work/chains.log"
    echo "SCAN FAIL: $level chain trace did not finish"
    return 1
  fi
  local netlist="$work/netlist.v"
  [ -n "$netlist_override" ] && netlist=$netlist_override

  # Testbench
  local status=0
  local case_options=()
  [ -n "$case_file" ] && case_options=(--case "$case_file")
  python3 scripts/scan_shift_bench.py --work "$work" --netlist "$netlist" --top "$top" \
    --kit "$kit" --macros macros --clocks "$clocks" --high "$high" --jobs $jobs "${case_options[@]}" || status=1
  [ -f "$work/sources.txt" ] && [ -f "$work/groups.txt" ] || return 1

  # Simulation
  if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
       -c "$work/sources.txt" > "$work/build.log" 2>&1; then
    grep -i error "$work/build.log" | head -20
    echo "SCAN FAIL: $level simulation does not build"
    return 1
  fi
  local groups pids=() group run_status=0
  groups=$(cat "$work/groups.txt")
  [ -n "$case_file" ] && groups=1
  for ((group = 0; group < groups; group++)); do
    timeout $time_limit vvp -n "$work/scan_shift.vvp" +group=$group > "$work/run_$group.log" 2>&1 &
    pids+=($!)
  done
  for ((group = 0; group < groups; group++)); do
    wait "${pids[$group]}" || run_status=$?
  done
  cat "$work"/run_*.log > "$work/run.log"
  grep -E "^(PASS|FAIL) " "$work/run.log" | sort -k3,3n

  # A case must trip the control check, whatever the chains did
  if [ -n "$case_file" ]; then
    if [ $run_status -eq 0 ] && grep -q '^FAIL control ' "$work/run.log"; then
      echo "SCAN PASS: $level case $(basename "$case_file") fails the control check as expected"
      return 0
    fi
    echo "SCAN FAIL: $level case $(basename "$case_file") passed the control check"
    return 1
  fi

  if [ $run_status -ne 0 ]; then
    echo "SCAN FAIL: $level simulation stopped with status $run_status"
    return 1
  fi

  # Every chain needs its pass line
  local ports passed
  ports=$(grep -c '^scan_in\[' "$work/ports.txt")
  passed=$(grep -c '^PASS chain ' "$work/run.log")
  if [ "$ports" -ne "$expected" ]; then
    echo "SCAN FAIL: $level has $ports scan_in bits, not $expected"
    return 1
  fi
  if grep -q '^FAIL ' "$work/run.log" || [ "$passed" -ne "$expected" ] || [ $status -ne 0 ]; then
    echo "SCAN FAIL: $level $passed of $expected chains pass"
    return 1
  fi
  echo "SCAN PASS: $level $passed of $expected chains"
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
result=0
for level in "${levels[@]}"; do
  start=$SECONDS
  run_level "$level" || result=1
  echo "== $level: $((SECONDS - start)) s"
done
exit $result
