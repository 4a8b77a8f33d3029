#!/usr/bin/env bash
# Center, hold and statistics unit tests
set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/unit_center"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

common=(
  "$root/rtl/bce_pkg.sv"
  "$root/rtl/bce_clock_gate.sv"
  "$here/sg13g2_slgcp_1.sv"
)

passed=0
failed=0

# Build and run one bench
run_bench() {
  local bench="$1"
  shift
  local dir="$build/$bench"
  echo "== $bench: building"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --x-initial unique +define+FUNCTIONAL --top-module "$bench" -Mdir "$dir" -o "$bench" \
      "${common[@]}" "$@" "$here/$bench.sv" > "$dir.build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $dir.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "== $bench: running"
  "$dir/$bench" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 | tee "$dir.run.log"
  if grep -q "^PASS $bench" "$dir.run.log" && ! grep -qE "^(FAIL|%Error)" "$dir.run.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $bench"
    failed=$((failed + 1))
  fi
}

run_bench tb_center "$root/rtl/bce_center.sv"
run_bench tb_hold "$root/rtl/bce_hold_queue.sv" "$root/rtl/bce_hold.sv"
run_bench tb_stats "$root/rtl/bce_sram_512x64.sv" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/rtl/bce_stats.sv"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
