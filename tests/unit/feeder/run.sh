#!/usr/bin/env bash
# Build and run the feeder and window unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_feeder"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
here="$root/tests/unit/feeder"
mkdir -p "$build"

# Build the bench with the kit's SRAM model and a clock gate stand-in
echo "building in $build"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module tb_feeder -Mdir "$build/obj" \
  "$here/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/rtl/bce_pkg.sv" \
  "$root/rtl/bce_clock_gate.sv" \
  "$root/rtl/bce_sram_512x64.sv" \
  "$root/rtl/bce_ingress.sv" \
  "$root/rtl/bce_ring_writer.sv" \
  "$root/rtl/bce_scheduler.sv" \
  "$root/rtl/bce_ring_reader.sv" \
  "$root/rtl/bce_feeder.sv" \
  "$root/rtl/bce_window.sv" \
  "$here/tb_feeder.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

# Run each test and keep its log
status=0
for run in "single 1" "sixteen 2" "shared 3" "sparse 4" "sixteen 5" "sparse 6" "$@"; do
  set -- $run
  log="$build/$1_$2.log"
  echo "running $1 seed $2"
  "$build/obj/Vtb_feeder" +test=$1 +seed=$2 ${3:-} > "$log" 2>&1
  grep -E "^(feeder test|beats|PASS|FAIL|ERROR)" "$log" | head -12
  if ! grep -q "^PASS" "$log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
