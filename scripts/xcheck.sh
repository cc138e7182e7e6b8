#!/usr/bin/env bash
# ======================================================================
# xcheck.sh                Four-state output check of brc_top in Icarus
# ======================================================================
#
# Usage: scripts/xcheck.sh [RTL_DIR]    (default rtl; work area XCHECK_WORK,
#        default build/xcheck)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "$root" && cd "${1:-rtl}" && pwd)
work="${XCHECK_WORK:-$root/build/xcheck}"
rm -rf "$work"
mkdir -p "$work/rtl"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# Icarus cannot assign a whole unpacked array, so each such statement is
# rewritten into a loop over its entries in a scratch copy. Both names must
# be arrays of one size declared in the same file; nothing else is touched.
for file in "$rtl"/*.sv; do
  perl -0pe '
    my %size;
    while (/\blogic\b[^;\n]*?\b(\w+)\s*\[(\d+)\]\s*;/g) { $size{$1} = $2; }
    s{^(\s*)(\w+)\s*<=\s*(\w+)\s*;}{
      (exists $size{$2} && exists $size{$3} && $size{$2} == $size{$3})
        ? "$1for (int i = 0; i < $size{$2}; i++) $2\[i\] <= $3\[i\];"
        : $&
    }gme;
  ' "$file" > "$work/rtl/$(basename "$file")"
done

sources=("$work/rtl/brc_pkg.sv")
for file in "$work"/rtl/*.sv; do
  [ "$(basename "$file")" = brc_pkg.sv ] || sources+=("$file")
done
sources+=("$root"/models/*.sv "$root/tb/icg_cell.v" "$root/tb/brc_xcheck_tb.sv")

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

if ! iverilog -g2012 -o "$work/xcheck.vvp" -s brc_xcheck_tb "${sources[@]}" \
     > "$work/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/build.log" | tail -20
  echo "XCHECK FAIL: build failed, see $work/build.log"
  exit 1
fi

vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
grep -E "XCHECK|\[cycle" "$work/run.log" || true

if grep -q "XCHECK FAIL" "$work/run.log" || ! grep -qx "XCHECK PASS" "$work/run.log"; then
  echo "see $work/run.log"
  exit 1
fi
