#!/bin/sh
# Usage: tests/units/run_unit_reset.sh [cycles ...], the reset lengths to run (default 1 2 3 4).
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit_reset
mkdir -p "$work"
cd "$root"

# KIT CELL MODELS
cells=$work/kit_cells.v
: > "$cells"
for cell in $(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' rtl/*.sv | sort -u); do
  case "$cell" in
    TIEHI*) printf 'module %s (output H);\n  assign H = 1%sb1;\nendmodule\n' "$cell" "'" >> "$cells" ;;
    TIELO*) printf 'module %s (output L);\n  assign L = 1%sb0;\nendmodule\n' "$cell" "'" >> "$cells" ;;
    ICG*) printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n  reg enable;\n  always @(*) if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n' "$cell" >> "$cells" ;;
    *) echo "no model for kit cell $cell" >&2; exit 2 ;;
  esac
done

# BUILD
sources="rtl/rst_pkg.sv $(ls rtl/*.sv | grep -v '/rst_pkg.sv$' | tr '\n' ' ') $(ls model/sram/*.sv | tr '\n' ' ')"
rm -rf "$work/verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module rst_unit_reset_tb \
     -Mdir "$work/verilator" -o reset_tb $sources "$cells" tests/units/rst_unit_reset_tb.sv \
     > "$work/verilator_build.log" 2>&1; then
  tail -30 "$work/verilator_build.log"
  exit 1
fi

# RUNS
# Each length runs once with the design's own assertions and once judged at the pins alone.
status=0
for low in ${*:-1 2 3 4}; do
  for mode in assertions ports_only; do
    log=$work/low_${low}_$mode.log
    "$work/verilator/reset_tb" +low="$low" +"$mode" > "$log" 2>&1 || true
    verdict=$(grep -E '^RESET (PASS|FAIL)' "$log" | tail -1 || true)
    if [ "${verdict#RESET PASS}" = "$verdict" ] || grep -q '%Error' "$log"; then
      status=1
      printf 'low %s %-11s FAIL\n' "$low" "$mode"
      grep -E '^ERROR|%Error' "$log" | head -3 | cut -c1-200 | sed 's/^/    /'
    else
      printf 'low %s %-11s PASS\n' "$low" "$mode"
    fi
  done
done
exit "$status"
