#!/usr/bin/env bash
# ==============================================================================
# flat_timing.sh        Flat timing and clock tree, every mode and corner
# ==============================================================================

# Usage: scripts/flat_timing.sh [TOP_RUN [LANE_RUN]]
# The runs are sign-off output folders (default build/signoff/brc_top and
# build/signoff/brc_lane). FLAT_PARASITICS=0 is a dry run without SPEF,
# which always fails.

set -u
cd "$(dirname "$0")/.."

export FLAT_TOP_RUN=${1:-${FLAT_TOP_RUN:-build/signoff/brc_top}}
export FLAT_LANE_RUN=${2:-${FLAT_LANE_RUN:-build/signoff/brc_lane}}
export FLAT_OUT=${FLAT_OUT:-build/sta/flat}
timing_corners=${FLAT_CORNERS:-SS TT FF}
tree_corners=${FLAT_TREE_CORNERS:-SS FF TT}
modes=${FLAT_MODES:-func shift}

STA="sta -no_init -no_splash -threads 2 -exit"

mkdir -p "$FLAT_OUT/logs"
failed=()
runs=0

# One sta process for each mode and corner
run() {
  local name=$1 script=$2 mode=$3 corner=$4
  local start=$SECONDS
  runs=$((runs + 1))
  if FLAT_MODE=$mode FLAT_CORNER=$corner $STA "$script" > "$FLAT_OUT/logs/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), see $FLAT_OUT/logs/$name.log"
    grep -m 5 '^FAULT\|^Error' "$FLAT_OUT/logs/$name.log" | sed 's/^/      /'
  fi
}

for corner in $timing_corners; do
  for mode in $modes; do
    run "flat_${mode}_${corner}" scripts/flat_timing.tcl "$mode" "$corner"
  done
done

# The tree is measured in func, where axi_clk is divided.
for corner in $tree_corners; do
  run "clock_tree_func_${corner}" scripts/clock_tree.tcl func "$corner"
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "Flat timing: PASS, $runs runs, reports in $FLAT_OUT"
else
  echo "Flat timing: FAIL, ${#failed[@]} of $runs runs (${failed[*]}), reports in $FLAT_OUT"
  exit 1
fi
