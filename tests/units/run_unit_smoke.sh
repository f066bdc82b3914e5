#!/bin/sh
set -eu
: "${SIMULATOR:?set SIMULATOR to the four-state simulator command, as tools/tools.mk does}"

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit_smoke
mkdir -p "$work"
cd "$root"

# Simulation models of the kit cells that the RTL instantiates. The kit ships
# Verilog models for its RVT cells only, so renamed run-time copies are made.
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
awk '
  /^`timescale/ && !scale { print; scale = 1 }
  /^`ifdef _udp_def_altos_latch_$/ && !udp { copy = 1; udp = 1 }
  /^module ICGx1_ASAP7_75t_R / { copy = 1 }
  copy { print }
  copy && (/^`endif/ || /^endmodule/) { copy = 0 }
' "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$work/kit_cells.v"
awk '
  /^module TIE(HI|LO)x1_ASAP7_75t_R / { copy = 1 }
  copy { print }
  copy && /^endmodule/ { copy = 0 }
' "$kit_cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" | sed 's/_ASAP7_75t_R/_ASAP7_75t_L/' >> "$work/kit_cells.v"
for cell in ICGx1 TIEHIx1 TIELOx1; do
  grep -q "^module ${cell}_ASAP7_75t_L" "$work/kit_cells.v"
done

# SMOKE_SLICE may name a slice model that stands in for the slice RTL.
if [ -n "${SMOKE_SLICE:-}" ]; then
  top_files="rst_unit rst_reset_pipeline rst_ingress rst_setup rst_dominant_axis rst_scoreboard
    rst_parking_buffer rst_dispatcher rst_miss_merge rst_fill_broadcast rst_egress rst_strap
    rst_skid_buffer rst_clock_gate rst_fp32_recip rst_fp32_recip_step rst_fp32_mul"
  sources="rtl/rst_pkg.sv"
  for name in $top_files; do
    sources="$sources rtl/$name.sv"
  done
  sources="$sources $SMOKE_SLICE"
else
  sources="rtl/rst_pkg.sv $(ls rtl/*.sv | grep -v '/rst_pkg.sv$' | tr '\n' ' ') $(ls model/sram/*.sv | tr '\n' ' ')"
fi
sources="$sources $work/kit_cells.v tests/units/rst_unit_smoke_tb.sv"
seed=${SEED:-1}
status=0

echo "== simulator, seed $seed"
$SIMULATOR $sources --top rst_unit_smoke_tb --seed "$seed" > "$work/simulator.log" 2>&1 || status=1
grep -E "^(phase|FIGURE|SMOKE|ERROR|in_ready)" "$work/simulator.log" || tail -20 "$work/simulator.log"
grep -q "^SMOKE PASS" "$work/simulator.log" || status=1

echo "== verilator, seed $seed"
rm -rf "$work/verilator"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rst_unit_smoke_tb \
     -Mdir "$work/verilator" -o smoke $sources > "$work/verilator_build.log" 2>&1; then
  "$work/verilator/smoke" +verilator+seed+"$seed" > "$work/verilator.log" 2>&1 || status=1
  grep -E "^(phase|FIGURE|SMOKE|ERROR|in_ready)" "$work/verilator.log" || tail -20 "$work/verilator.log"
  grep -q "^SMOKE PASS" "$work/verilator.log" || status=1
else
  tail -30 "$work/verilator_build.log"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "unit smoke test passed"
else
  echo "unit smoke test FAILED"
fi
exit "$status"
