#!/usr/bin/env bash
# ======================================================================
# reset_sweep.sh           Every-cycle reset sweep of the top bench
# ======================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: scripts/reset_sweep.sh [--work DIR]" >&2
  exit 2
}

fail() {
  echo "RESET SWEEP FAIL: $*"
  exit 1
}

work=$root/build/reset_sweep
while [ $# -ge 2 ]; do
  case "$1" in
    --work) work=$(realpath -ms "$2") ;;
    *)      usage ;;
  esac
  shift 2
done
[ $# -eq 0 ] || usage

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# Each step gets the same limit. The sweep takes about a minute on a quiet
# machine and twice that beside other jobs.
limit=${RESET_SWEEP_TIMEOUT:-1200}

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# The design's and the bench's files in the order and expansion of
# design.json, and the first clock's period, which sign-off adds last
design_files=$(cd "$root" && python3 -c '
import glob, json, sys
design = json.load(open("design.json"))
files = []
for pattern in design["files"] + design["bench"]["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit("no file matches " + pattern)
    files += [name for name in matches if name not in files]
print(design["clocks"][0]["period_ns"])
print("\n".join(files))
') || fail "could not read design.json"

period=$(head -1 <<< "$design_files")
sources=("$root"/models/*.sv "$root/tb/icg_cell.v")
while read -r file; do
  sources+=("$root/$file")
done < <(tail -n +2 <<< "$design_files")

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

# Flags as the sign-off bench builds with them. Without the split
# functions the run takes twice as long.
status=0
timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module brc_top_tb -Mdir "$work/obj" -o bench "${sources[@]}" \
    > "$work/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -E "%Error" "$work/build.log" | head -20 || tail -5 "$work/build.log"
  [ "$status" -ne 124 ] || fail "build time-out after $limit s, see $work/build.log"
  fail "build, see $work/build.log"
fi

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

status=0
(cd "$root" && timeout "$limit" "$work/obj/bench" +verilator+seed+1 +test=reset_sweep +sweep_stride=1 \
   +period_ns="$period") > "$work/run.log" 2>&1 || status=$?
grep -E "^\[.*sweep|^BENCH|^%Error" "$work/run.log" | head -60 || true

[ "$status" -ne 124 ] || fail "run time-out after $limit s, see $work/run.log"
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $work/run.log"
if grep -qE "BENCH FAIL|%Error" "$work/run.log"; then
  fail "see $work/run.log"
fi

# Verilator's own closing lines start with a dash
last=$(grep -v '^- ' "$work/run.log" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "last line is '$last', see $work/run.log"
echo "RESET SWEEP PASS"
