#!/bin/sh
# Generate the ping scheduler cases, lint the unit, then build and run its testbench in Verilator
set -e
cd "$(dirname "$0")/../.."
build=build/unit_ping_scheduler
cases="window_edges window_overlap slots pressure long_window result_reserve random_101 random_102"
sources="rtl/ping_scheduler.sv rtl/ping_intake.sv rtl/window_snapshot.sv rtl/clock_gate.sv"
# The clock gates are cells of the kit, read as models
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
kit="-DFUNCTIONAL -DUNIT_DELAY= -v $cells/primitives.v -v $cells/sky130_fd_sc_hd.v"
mkdir -p "$build"

echo "run_ping_scheduler: generating cases"
python3 tests/unit/ping_scheduler_cases.py

echo "run_ping_scheduler: lint"
verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module ping_scheduler $sources $kit > "$build/lint.log" 2>&1 || { tail -30 "$build/lint.log"; exit 1; }
grep -v "^%Warning.*sky130_fd_sc_hd\|^ " "$build/lint.log" | grep "^%Warning" && { echo "run_ping_scheduler: FAIL, lint warnings in the unit"; exit 1; } || true

echo "run_ping_scheduler: building in $build"
verilator --binary --timing -j 4 --top-module ping_scheduler_tb --Mdir "$build" \
  tests/unit/ping_scheduler_tb.sv $sources rtl/result_egress.sv $kit > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "run_ping_scheduler: FAIL, build failed"
  exit 1
}

status=0
for name in $cases; do
  echo "run_ping_scheduler: running $name"
  "$build/Vping_scheduler_tb" +case=$name > "$build/$name.log" 2>&1 || true
  tail -3 "$build/$name.log"
  grep -q "ping_scheduler_tb: PASS" "$build/$name.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "run_ping_scheduler: PASS"
else
  echo "run_ping_scheduler: FAIL"
fi
exit $status
