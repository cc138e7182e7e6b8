#!/usr/bin/env bash
# ======================================================================
# scan_flush.sh            Scan shift simulation of every chain
# ======================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: scripts/scan_flush.sh brc_lane|brc_top [--netlist V_OR_ODB] [--report RPT]" >&2
  echo "         [--lane-netlist V_OR_ODB] [--lane-report RPT] [--work DIR]" >&2
  exit 2
}

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

level=${1:-}
case "$level" in
  brc_lane) scan_width=4 ;;
  brc_top)  scan_width=20 ;;
  *)        usage ;;
esac
shift

netlist=$root/build/$level/final.v
report=$root/build/$level/scan_chains.rpt
lane_netlist=$root/build/brc_lane/final.v
lane_report=$root/build/brc_lane/scan_chains.rpt
work=$root/build/$level/scan_flush
while [ $# -ge 2 ]; do
  case "$1" in
    --netlist)      netlist=$(realpath -ms "$2") ;;
    --report)       report=$(realpath -ms "$2") ;;
    --lane-netlist) lane_netlist=$(realpath -ms "$2") ;;
    --lane-report)  lane_report=$(realpath -ms "$2") ;;
    --work)         work=$(realpath -ms "$2") ;;
    *)              usage ;;
  esac
  shift 2
done
[ $# -eq 0 ] || usage

inputs=("$netlist" "$report")
if [ "$level" = brc_top ]; then
  inputs+=("$lane_netlist" "$lane_report")
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"
export TMPDIR=/tmp

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

netlist_of() {
  local source=$1
  local target=$2
  if [[ "$source" == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$target" > "$target.tcl"
    openroad -no_init -threads 1 -exit "$target.tcl" > "$target.log" 2>&1 \
      || fail "could not write $target from $source"
  else
    cp "$source" "$target"
  fi
}

netlists=()
if [ "$level" = brc_top ]; then
  netlist_of "$lane_netlist" "$work/brc_lane.v"
  netlists+=("$work/brc_lane.v")
fi
netlist_of "$netlist" "$work/$level.v"
netlists+=("$work/$level.v")

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# Function only, from the slow-corner Liberty of every threshold
platform=/opt/orfs/flow/platforms/asap7/lib/NLDM
mkdir -p "$work/lib"
liberty_reads=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for source in "$platform"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      target=$work/lib/$(basename "$source" .gz)
      case "$source" in
        *.gz) zcat "$source" > "$target" ;;
        *)    ln -sf "$source" "$target" ;;
      esac
      liberty_reads+="read_liberty -ignore_miss_func $target; "
    done
  done
done
yosys -q -p "${liberty_reads} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "cell models, see $work/cells.log"

# read_liberty leaves out the clock gates, whose function is a statetable,
# so each one used is written here with its latch open while CLK is low.
for cell in $(grep -ohE '^ *ICGx[0-9a-zA-Z]+_ASAP7_75t_(L|R|SL) ' "${netlists[@]}" | sort -u); do
  cat >> "$work/cells.v" <<EOF

module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @*
    if (CLK == 1'b0)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done

# Taps and other cells without pins
for cell in $(grep -ohE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);' "${netlists[@]}" | awk '{print $1}' | sort -u); do
  grep -q "^module $cell(" "$work/cells.v" || printf '\nmodule %s;\nendmodule\n' "$cell" >> "$work/cells.v"
done

# ----------------------------------------------------------------------
# Chain tables
# ----------------------------------------------------------------------

reports=()
if [ "$level" = brc_top ]; then
  for k in 0 1 2 3; do
    reports+=(prefix="u_lane$k." offset=$((4 * k)) "$lane_report")
  done
fi
reports+=(prefix= offset=0 "$report")

awk -v width="$scan_width" \
    -v chains="$work/scan_flush_chains.svh" \
    -v elements="$work/scan_flush_elements.svh" \
    -f "$root/scripts/scan_flush_tables.awk" "${reports[@]}" \
  || fail "chain reports"

# ----------------------------------------------------------------------
# Build and shift
# ----------------------------------------------------------------------

defines=()
if [ "$level" = brc_top ]; then
  defines=(-DBRC_TOP)
fi

# Shift never reads an SRAM, so the behavioural models serve
iverilog -g2012 "${defines[@]}" -s scan_flush_tb -I "$work" -o "$work/flush.vvp" \
    "$work/cells.v" "$root"/models/*.sv "${netlists[@]}" "$root/tb/scan_flush_tb.sv" \
    > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "build, see $work/build.log"; }

status=0
timeout "${SCAN_FLUSH_TIMEOUT:-5400}" vvp -n "$work/flush.vvp" > "$work/run.log" 2>&1 || status=$?
grep -v 'finish called' "$work/run.log" | head -200

[ "$status" -eq 0 ] || fail "simulator exit status $status, see $work/run.log"
grep -qx "SCAN FLUSH PASS" "$work/run.log" || fail "see $work/run.log"
