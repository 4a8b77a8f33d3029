#!/usr/bin/env bash
# Register block unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_regs
status=0

sources=(
  "$root/rtl/bce_pkg.sv"
  "$root/tests/unit/regs/sg13g2_slgcp_1.sv"
  "$root/tests/unit/regs/sg13g2_tiehi.sv"
  "$root/tests/unit/regs/sg13g2_tielo.sv"
  "$root/rtl/bce_clock_gate.sv"
  "$root/rtl/bce_sync.sv"
  "$root/rtl/bce_reset_sync.sv"
  "$root/rtl/bce_reg_cdc.sv"
  "$root/rtl/bce_revision.sv"
  "$root/rtl/bce_regs.sv"
  "$root/tests/unit/regs/bce_regs_tb.sv"
)

mkdir -p "$build"

# Build with assertions and random initial values
echo "building in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module bce_regs_tb \
    -Mdir "$build" -o bce_regs_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  echo "FAIL"
  exit 1
fi

# Run from all zeros, all ones and two random start states
runs=("zeros +verilator+rand+reset+0" "ones +verilator+rand+reset+1" \
      "random1 +verilator+rand+reset+2 +verilator+seed+1" "random2 +verilator+rand+reset+2 +verilator+seed+2")
for run in "${runs[@]}"; do
  read -r name arguments <<< "$run"
  echo "running from start state $name"
  # shellcheck disable=SC2086
  "$build/bce_regs_tb" $arguments > "$build/run_$name.log" 2>&1
  grep -v '^- ' "$build/run_$name.log"
  if ! grep -qx "PASS" "$build/run_$name.log" || grep -qE "^(ERROR|FAIL|%Error)" "$build/run_$name.log"; then
    echo "start state $name failed, see $build/run_$name.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
