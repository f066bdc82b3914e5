#!/usr/bin/env bash
# Usage: tests/run_bench.sh [verilator|simulator] [run ...], where a run is picked by part of its name (test=reset).
# The four-state simulator's command comes from SIMULATOR, in the environment or in tools/tools.mk.
# BENCH_WORK moves the build and log folder away from build/bench.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_WORK:-$root/build/bench}
mode=${1:-verilator}
shift || true
cd "$root"
mkdir -p "$work/logs"

# RUNS
all_runs=(
  "+test=workload"
  "+test=misses +seed=2"
  "+test=backpressure +seed=3"
  "+test=order +seed=4"
  "+test=config +seed=5"
  "+test=reset +seed=6"
  "+test=latency +seed=7"
  "+test=wrap +seed=8"
  "+test=corner +seed=9"
  "+test=corner +seed=12"
  "+test=random +seed=10"
  "+test=random +seed=11"
)
run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}
runs=()
for run in "${all_runs[@]}"; do
  if [ $# -eq 0 ]; then
    runs+=("$run")
    continue
  fi
  for wanted in "$@"; do
    case "$(run_name "$run")" in
      *"$wanted"*) runs+=("$run") ;;
    esac
  done
done
if [ ${#runs[@]} -eq 0 ]; then
  echo "no run matches: $*" >&2
  exit 2
fi

# KIT CELL MODELS
# Plain models of the kit cells that the RTL instantiates, written here from the cells' functions.
cells=$work/kit_cells.v
: > "$cells"
for cell in $(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' rtl/*.sv | sort -u); do
  case "$cell" in
    TIEHI*)
      printf 'module %s (output H);\n  assign H = 1%sb1;\nendmodule\n' "$cell" "'" >> "$cells"
      ;;
    TIELO*)
      printf 'module %s (output L);\n  assign L = 1%sb0;\nendmodule\n' "$cell" "'" >> "$cells"
      ;;
    ICG*)
      printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n  reg enable;\n  always @(*) if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n' "$cell" >> "$cells"
      ;;
    *)
      echo "no model for kit cell $cell" >&2
      exit 2
      ;;
  esac
done

# FILE LIST
files=$work/files.f
{
  echo rtl/rst_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/rst_pkg.sv$'
  ls model/sram/*.sv
  echo "$cells"
  echo model/rst_ref_pkg.sv
  ls tb/*.sv | grep -v '^tb/rst_tb.sv$' || true
  echo tb/rst_tb.sv
} > "$files"

# RUN ONE
status=0
total_start=$(date +%s.%N)
report() {
  local name=$1 log=$2 seconds=$3
  local verdict cycles
  verdict=$(grep -oE '^BENCH (PASS|FAIL).*' "$log" | tail -1 || true)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -1)
  printf '%-28s %-22s cycles %-7s %6.1f s\n' "$name" "${verdict:-BENCH FAIL: no verdict}" "${cycles:-?}" "$seconds"
  grep -E '^FIGURE (vertices_per_cycle|slices)' "$log" | sed 's/^/    /' || true
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -E '^BENCH ERROR' "$log" | head -5 | cut -c1-240 | sed 's/^/    /' || true
    status=1
  fi
}

case "$mode" in
  verilator)
    echo "== building in Verilator"
    rm -rf "$work/verilator"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
         --top-module rst_tb -Mdir "$work/verilator" -o rst_tb -f "$files" > "$work/logs/verilator_build.log" 2>&1; then
      tail -30 "$work/logs/verilator_build.log"
      exit 1
    fi
    for run in "${runs[@]}"; do
      name=$(run_name "$run")
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      "$work/verilator/rst_tb" $run +period_ns=0.909 > "$work/logs/$name.log" 2>&1 || true
      report "$name" "$work/logs/$name.log" "$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
    done
    ;;
  simulator)
    simulator=${SIMULATOR:-$(sed -n 's/^SIMULATOR := //p' tools/tools.mk)}
    if [ -z "$simulator" ]; then
      echo "SIMULATOR is not set (environment or tools/tools.mk)" >&2
      exit 2
    fi
    for run in "${runs[@]}"; do
      name=$(run_name "$run")
      seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      $simulator -f "$files" --top rst_tb --timescale 1ns/1ps --seed "${seed:-1}" $run +period_ns=0.909 \
        > "$work/logs/sim_$name.log" 2>&1 || true
      report "$name" "$work/logs/sim_$name.log" "$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
    done
    ;;
  *)
    echo "usage: tests/run_bench.sh [verilator|simulator] [run ...]" >&2
    exit 2
    ;;
esac

printf 'total %.1f s\n' "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
exit "$status"
