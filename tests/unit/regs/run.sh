#!/usr/bin/env bash
# Register block unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_regs
status=0

# Revision of the second build, with every bit of the field the other way from 1
other_revision=14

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
  "$root/tests/unit/regs/bce_regs_tb.sv"
)

# Build the bench on one copy of bce_regs, expecting the given revision
build_bench() {
  local dir="$1"
  local regs="$2"
  local revision="$3"
  mkdir -p "$dir"
  echo "building in $dir, expecting revision $revision"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module bce_regs_tb -GREVISION="$revision" \
      -Mdir "$dir" -o bce_regs_tb "${sources[@]}" "$regs" > "$dir/build.log" 2>&1; then
    echo "build failed, see $dir/build.log"
    status=1
    return 1
  fi
}

# Run one build from each start state given
run_bench() {
  local dir="$1"
  shift
  for run in "$@"; do
    read -r name arguments <<< "$run"
    echo "running from start state $name"
    # shellcheck disable=SC2086
    "$dir/bce_regs_tb" $arguments > "$dir/run_$name.log" 2>&1
    grep -v '^- ' "$dir/run_$name.log"
    if ! grep -qx "PASS" "$dir/run_$name.log" || grep -qE "^(ERROR|FAIL|%Error)" "$dir/run_$name.log"; then
      echo "start state $name failed, see $dir/run_$name.log"
      status=1
    fi
  done
}

# Build with assertions and random initial values, and run from all zeros, all ones
# and two random start states
if build_bench "$build" "$root/rtl/bce_regs.sv" 1; then
  run_bench "$build" "zeros +verilator+rand+reset+0" "ones +verilator+rand+reset+1" \
    "random1 +verilator+rand+reset+2 +verilator+seed+1" "random2 +verilator+rand+reset+2 +verilator+seed+2"
fi

# Set another revision in the wrapper's parameter, as a metal change would, and run once
other="$build/revision_$other_revision"
mkdir -p "$other"
sed "s/\.VALUE (METAL_REVISION)/.VALUE (4'd$other_revision)/" "$root/rtl/bce_regs.sv" > "$other/bce_regs.sv"
if [ "$(diff "$root/rtl/bce_regs.sv" "$other/bce_regs.sv" | grep -c '^>')" -ne 1 ]; then
  echo "the revision parameter of u_revision was not found in rtl/bce_regs.sv"
  status=1
elif build_bench "$other" "$other/bce_regs.sv" "$other_revision"; then
  run_bench "$other" "random1 +verilator+rand+reset+2 +verilator+seed+1"
fi

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
