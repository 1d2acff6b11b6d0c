#!/bin/sh
# ----------------------------------------------------------------------------
# lane_run.sh  Build and run the lane testbench in Verilator
# ----------------------------------------------------------------------------
# usage: lane_run.sh SUITE [plusargs...]

set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${LANE_BUILD:-/var/cache/duiker-lu/lane}
suite=${1:-smoke}
shift || true

mkdir -p "$build"
python3 "$here/lane_cases.py" "$suite" "$build/$suite.txt" > "$build/$suite.summary"

verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME \
  --top-module lane_tb -Mdir "$build/obj" -o lane_tb \
  "$root/tb/fakeram_256x128.v" \
  "$here/lane_icg_cell.sv" \
  "$root/rtl/lu_fma.sv" \
  "$root/rtl/lu_pivot.sv" \
  "$root/rtl/lu_row_table.sv" \
  "$root/rtl/lu_sram.sv" \
  "$root/rtl/lu_clock_gate.sv" \
  "$root/rtl/lu_bank.sv" \
  "$root/rtl/lu_lane_tap.sv" \
  "$root/rtl/lu_lane_drain.sv" \
  "$root/rtl/lu_lane_factor.sv" \
  "$root/rtl/lu_lane.sv" \
  "$here/lane_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/lane_tb" +cases="$build/$suite.txt" "$@" | tee "$build/$suite.log" | grep -v '^TRACE\|^SEQ\|^PIV'
grep -q '^PASS' "$build/$suite.log"
