#!/usr/bin/env bash
# =============================================================================
# check_targets.sh  Specification targets on the routed partition and top
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
partition_odb=${PARTITION_ODB:-build/l1i_partition/6_final.odb}
partition_spef=${PARTITION_SPEF:-${partition_odb%.odb}.spef}
top_odb=${TOP_ODB:-build/l1i_top/results/asap7/l1i_top/base/6_final.odb}
top_spef=${TOP_SPEF:-${top_odb%.odb}.spef}
partition_views=${PARTITION_VIEWS:-build/l1i_partition}
sdc_dir=${TARGETS_SDC_DIR:-constraints}
out_root=${TARGETS_OUT:-build/targets}
threads=4
time_limit=3600
corners="slow fast"

levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(partition top)

fail() {
  printf 'FAIL %-15s %s\n' "$1" "$2"
}

for tool in openroad make timeout; do
  command -v "$tool" > /dev/null || { fail tools "$tool is not installed"; exit 1; }
done

# ----------------------------------------------------------------------------
# Liberty files of a level and corner, as its flow settings list them
# ----------------------------------------------------------------------------
# The calling make's flags stay out, so that its command-line variables
# cannot change the lists.
liberty_files() {
  local level=$1 corner=$2
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory -f - \
    DESIGN_CONFIG="flow/$level/config.mk" PARTITION_DIR="$(realpath -m "$partition_views")" <<EOF
FLOW_HOME    = $FLOW_HOME
PLATFORM_DIR = \$(FLOW_HOME)/platforms/asap7
include \$(DESIGN_CONFIG)
include \$(PLATFORM_DIR)/config.mk
list:
	@echo \$(${corner^^}_LIB_FILES)
EOF
}

# ----------------------------------------------------------------------------
# One openroad session
# ----------------------------------------------------------------------------
# A session that ends without its END line has crashed or timed out.
run_session() {
  local log=$1
  shift
  env "$@" timeout $time_limit openroad -no_init -threads $threads -exit \
    scripts/check_targets.tcl > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) |^     [a-z]' "$log"
  if ! grep -q '^END ' "$log"; then
    fail session "$(basename "$log" .log) did not finish (exit $status), see $log"
    return 1
  fi
  return $status
}

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
check_level() {
  local level=$1 odb spef out modes limited status=0
  case "$level" in
    partition) odb=$partition_odb; spef=$partition_spef ;;
    top)       odb=$top_odb;       spef=$top_spef ;;
    *)         fail level "unknown level $level"; return 1 ;;
  esac
  local design=l1i_$level
  out=$out_root/$level
  rm -rf "$out"
  mkdir -p "$out"
  echo "== $design: $odb"
  if [ ! -f "$odb" ]; then
    fail database "$odb is missing"
    return 1
  fi

  run_session "$out/layout.log" TARGETS_STEP=layout TARGETS_ODB="$odb" TARGETS_OUT="$out" \
    TARGETS_SDC_DIR="$sdc_dir" || status=1

  # The layout session decides from the SDC text which modes carry a
  # clock-path slew limit.
  if [ -f "$out/clock_path_modes" ]; then
    limited=$(cat "$out/clock_path_modes")
  else
    fail sdc "no decision on clock-path slew limits for $design"
    limited=""
    status=1
  fi
  modes=$limited
  if [ "$level" = top ] && [[ " $modes " != *" func "* ]]; then
    modes="func $modes"
  fi

  local mode corner libs slew
  for mode in $modes; do
    slew=0
    [[ " $limited " == *" $mode "* ]] && slew=1
    for corner in $corners; do
      if ! libs=$(liberty_files "$design" "$corner") || [ -z "$libs" ]; then
        fail views "no Liberty list for $design at $corner"
        status=1
        continue
      fi
      run_session "$out/${mode}_$corner.log" TARGETS_STEP=timing TARGETS_ODB="$odb" \
        TARGETS_SPEF="$spef" TARGETS_SDC="$sdc_dir/${design}_$mode.sdc" TARGETS_MODE="$mode" \
        TARGETS_CORNER="$corner" TARGETS_LIBS="$libs" TARGETS_SLEW=$slew \
        TARGETS_INSERTION_DIR="$partition_views" TARGETS_OUT="$out" || status=1
    done
  done
  return $status
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
check_all() {
  local level status=0
  for level in "${levels[@]}"; do
    check_level "$level" || status=1
  done
  return $status
}

mkdir -p "$out_root"
check_all 2>&1 | tee "$out_root/targets.txt"
status=${PIPESTATUS[0]}

failures=$(grep -c '^FAIL' "$out_root/targets.txt")
if [ "$status" -ne 0 ] || [ "$failures" -gt 0 ]; then
  echo "TARGETS FAIL ($failures FAIL lines)" | tee -a "$out_root/targets.txt"
  exit 1
fi
echo "TARGETS PASS" | tee -a "$out_root/targets.txt"
