#!/usr/bin/env bash
# ==============================================================================
# flat_timing.sh        Flat timing and clock tree, every mode and corner
# ==============================================================================

# Usage: scripts/flat_timing.sh [TOP_RUN [LANE_RUN]]
# The runs are sign-off output folders (default build/signoff/brc_top and
# build/signoff/brc_lane). FLAT_LANE_SPEF_u_laneN points one lane instance
# at a SPEF of its own. FLAT_PARASITICS=0 is a dry run without SPEF, and
# FLAT_CLOCKS=ideal one before the clock tree, which both always fail.
# FLAT_JOBS runs that many sta processes (4 threads each) side by side.

set -u
cd "$(dirname "$0")/.."

export FLAT_TOP_RUN=${1:-${FLAT_TOP_RUN:-build/signoff/brc_top}}
export FLAT_LANE_RUN=${2:-${FLAT_LANE_RUN:-build/signoff/brc_lane}}
export FLAT_OUT=${FLAT_OUT:-build/sta/flat}
timing_corners=${FLAT_CORNERS:-SS TT FF}
tree_corners=${FLAT_TREE_CORNERS:-SS FF TT}
modes=${FLAT_MODES:-func shift}
jobs=${FLAT_JOBS:-1}

STA="sta -no_init -no_splash -threads 4 -exit"

mkdir -p "$FLAT_OUT/logs"
failed=()
names=()

# One sta process for each mode and corner, at most $jobs at a time. Each
# run leaves its verdict in a status file; a run without one has failed.
run_one() {
  local name=$1 script=$2 mode=$3 corner=$4
  local start=$SECONDS
  if FLAT_MODE=$mode FLAT_CORNER=$corner $STA "$script" > "$FLAT_OUT/logs/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "$FLAT_OUT/logs/$name.status"
  else
    { echo "FAIL  $name ($((SECONDS - start)) s), see $FLAT_OUT/logs/$name.log"
      grep -m 5 '^FAULT\|^Error' "$FLAT_OUT/logs/$name.log" | sed 's/^/      /'
    } > "$FLAT_OUT/logs/$name.status"
  fi
}
run() {
  local name=$1
  names+=("$name")
  rm -f "$FLAT_OUT/$name.slack" "$FLAT_OUT/logs/$name.status"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$@" &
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
wait
runs=${#names[@]}
for name in "${names[@]}"; do
  status=$FLAT_OUT/logs/$name.status
  if [ -s "$status" ]; then
    cat "$status"
  else
    echo "FAIL  $name: no verdict, see $FLAT_OUT/logs/$name.log"
  fi
  if ! [ -s "$status" ] || ! head -1 "$status" | grep -q '^PASS'; then
    failed+=("$name")
  fi
done

# Summary of the worst slacks over modes and corners
labels=()
files=()
for mode in $modes; do
  for corner in $timing_corners; do
    labels+=("$mode $corner")
    files+=("$FLAT_OUT/flat_${mode}_${corner}.slack")
  done
done
summary=$FLAT_OUT/flat_summary.rpt
{
  echo "Worst flat slack per unit (all paths through its cells) and per lane port"
  echo "group (paths through those lane pins, worst of the four lanes), in ps."
  echo "A run without figures reads n/a."
  for side in setup hold; do
    echo
    awk -v side=$side -v labels="$(IFS='|'; echo "${labels[*]}")" -v files="$(IFS='|'; echo "${files[*]}")" '
      BEGIN {
        count = split(files, file, "|")
        split(labels, label, "|")
        column = side == "setup" ? 2 : 3
        for (c = 1; c <= count; c++) {
          while ((getline line < file[c]) > 0) {
            split(line, field, "\t")
            if (!(field[1] in seen)) {
              seen[field[1]] = 1
              order[++rows] = field[1]
            }
            value[field[1], c] = field[column]
          }
          close(file[c])
        }
        printf "%-12s", side
        for (c = 1; c <= count; c++)
          printf " %9s", label[c]
        printf "\n"
        for (r = 1; r <= rows; r++) {
          printf "%-12s", order[r]
          for (c = 1; c <= count; c++)
            printf " %9s", ((order[r], c) in value) ? value[order[r], c] : "n/a"
          printf "\n"
        }
      }'
  done
} > "$summary"
cat "$summary"
echo

if [ ${#failed[@]} -eq 0 ]; then
  echo "Flat timing: PASS, $runs runs, reports in $FLAT_OUT"
else
  echo "Flat timing: FAIL, ${#failed[@]} of $runs runs (${failed[*]}), reports in $FLAT_OUT"
  exit 1
fi
