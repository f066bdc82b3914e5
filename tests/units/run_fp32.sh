#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [--seed N] [--rtl DIR] [--simulator 'COMMAND']" >&2
  echo "  builds and runs the binary32 unit testbench in Verilator, and also with COMMAND" >&2
  echo "  (called as: COMMAND -f LIST --timescale 1ns/1ps --top rst_fp32_tb --seed N +seed=N)" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
seed=1
simulator=""

while [ $# -gt 0 ]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    *) usage ;;
  esac
done

build=$root/build/fp32/bench_seed$seed
mkdir -p "$build"
list=$build/files.f
printf '%s\n' \
  "$rtl/rst_fp32_recip_step.sv" \
  "$rtl/rst_fp32_recip.sv" \
  "$rtl/rst_fp32_add.sv" \
  "$rtl/rst_fp32_mul.sv" \
  "$root/tests/units/rst_fp32_tb.sv" > "$list"

# A run passes when it exits with 0, prints BENCH PASS and never BENCH FAIL.
check_log() {
  local name=$1 status=$2 log=$3
  grep -E '^(seed|add|mul|recip|corner|too few)' "$log" || true
  if [ "$status" -ne 0 ] || grep -q '^BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    echo "$name: FAIL (exit $status, see $log)"
    return 1
  fi
  echo "$name: PASS"
}

# VERILATOR
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  --top-module rst_fp32_tb -Mdir "$build/verilator" -f "$list" > "$build/verilator_build.log" 2>&1 \
  || { echo "verilator build: FAIL (see $build/verilator_build.log)"; exit 1; }

failed=0
status=0
"$build/verilator/Vrst_fp32_tb" +seed="$seed" > "$build/verilator.log" 2>&1 || status=$?
check_log verilator "$status" "$build/verilator.log" || failed=1

# SECOND SIMULATOR
if [ -n "$simulator" ]; then
  status=0
  $simulator -f "$list" --timescale 1ns/1ps --top rst_fp32_tb --seed "$seed" +seed="$seed" \
    > "$build/simulator.log" 2>&1 || status=$?
  check_log simulator "$status" "$build/simulator.log" || failed=1
fi

exit $failed
