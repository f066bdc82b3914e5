#!/usr/bin/env bash
set -euo pipefail
: "${SIMULATOR:?set SIMULATOR to the four-state simulator command, as tools/tools.mk does}"

seed="${1:-1}"
root="$(cd "$(dirname "$0")/../.." && pwd)"
work="$root/build/slice_rtl/smoke"
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$work"
cd "$root"

# The kit ships the clock-gating cell model for the RVT library only. The LVT cell has
# the same function, so a renamed run-time copy of that model is made under build/.
awk '
  /^`timescale/ && !scale { print; scale = 1 }
  /^`ifdef _udp_def_altos_latch_$/ && !udp { copy = 1; udp = 1 }
  /^module ICGx1_ASAP7_75t_R / { copy = 1 }
  copy { print }
  copy && (/^`endif/ || /^endmodule/) { copy = 0 }
' "$kit_cells" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$work/icg_cell.v"
grep -q "^module ICGx1_ASAP7_75t_L" "$work/icg_cell.v"

cat > "$work/files.f" <<FILES
$root/rtl/rst_pkg.sv
$root/rtl/rst_fp32_add.sv
$root/rtl/rst_fp32_mul.sv
$root/rtl/rst_clock_gate.sv
$root/rtl/rst_sram_sp_256x128.sv
$root/rtl/rst_sram_1r1w_64x64.sv
$root/rtl/rst_skid_buffer.sv
$root/rtl/rst_slice_input_queue.sv
$root/rtl/rst_slice_sequencer.sv
$root/rtl/rst_ray_table.sv
$root/rtl/rst_vertex_cache.sv
$root/rtl/rst_miss_queue.sv
$root/rtl/rst_transform.sv
$root/rtl/rst_slice.sv
$root/model/sram/fakeram_256x128.sv
$root/model/sram/fakeregfile_64x64.sv
$work/icg_cell.v
$root/tests/units/rst_slice_smoke_tb.sv
FILES

status=0

# FOUR-STATE SIMULATOR
$SIMULATOR -f "$work/files.f" --timescale 1ns/1ps --top rst_slice_smoke_tb --seed "$seed" \
  +seed="$seed" > "$work/four_state_$seed.log" 2>&1 || true
if [ "$(grep -v '^\s*$' "$work/four_state_$seed.log" | grep -c '^BENCH PASS$')" -eq 1 ] \
   && ! grep -q "BENCH FAIL\|ERROR" "$work/four_state_$seed.log"; then
  echo "four-state seed $seed: PASS"
else
  echo "four-state seed $seed: FAIL (see $work/four_state_$seed.log)"
  status=1
fi

# TWO-STATE SIMULATOR
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module rst_slice_smoke_tb -f "$work/files.f" --Mdir "$work/verilator" -o smoke \
  > "$work/verilator_build.log" 2>&1
"$work/verilator/smoke" +seed="$seed" +verilator+seed+"$seed" > "$work/verilator_$seed.log" 2>&1 || true
if grep -q '^BENCH PASS$' "$work/verilator_$seed.log" && ! grep -q "BENCH FAIL\|ERROR" "$work/verilator_$seed.log"; then
  echo "verilator seed $seed: PASS"
else
  echo "verilator seed $seed: FAIL (see $work/verilator_$seed.log)"
  status=1
fi

exit "$status"
