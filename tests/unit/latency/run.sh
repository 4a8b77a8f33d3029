#!/usr/bin/env bash
# Window-to-merged-hit latency test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_latency
mkdir -p "$build"

sources=(
  "$root/rtl/bce_pkg.sv"
  "$root/tests/unit/tile/sg13g2_slgcp_1.sv"
  "$root/rtl/bce_clock_gate.sv"
  "$root/rtl/bce_template_bank.sv"
  "$root/rtl/bce_correlator.sv"
  "$root/rtl/bce_tile.sv"
  "$root/rtl/bce_center.sv"
  "$root/tests/unit/latency/latency_tb.sv"
)

# Build and run the four-tile bench
echo "building in $build"
if ! verilator --binary --timing -j 2 -Wno-fatal --top-module latency_tb \
    -Mdir "$build" -o latency_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  echo FAIL
  exit 1
fi
"$build/latency_tb" > "$build/run.log" 2>&1
grep "^latency\|^LATENCY" "$build/run.log"
if grep -q "^LATENCY PASS" "$build/run.log"; then
  echo PASS
  exit 0
fi
echo FAIL
exit 1
