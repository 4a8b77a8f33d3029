#!/usr/bin/env bash
# Tile unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_tile
status=0

sources=(
  "$root/rtl/bce_pkg.sv"
  "$root/tests/unit/tile/sg13g2_slgcp_1.sv"
  "$root/rtl/bce_clock_gate.sv"
  "$root/rtl/bce_template_bank.sv"
  "$root/rtl/bce_correlator.sv"
  "$root/rtl/bce_tile.sv"
  "$root/tests/unit/tile/bce_tile_tb.sv"
)

for templates in 3 4 5; do
  directory=$build/t$templates
  mkdir -p "$directory"

  # Build the bench for this tile size
  echo "building T=$templates in $directory"
  if ! verilator --binary --timing -j 2 -Wno-fatal \
      -GTEMPLATES_PER_TILE=$templates --top-module bce_tile_tb \
      -Mdir "$directory" -o bce_tile_tb "${sources[@]}" > "$directory/build.log" 2>&1; then
    echo "build failed, see $directory/build.log"
    status=1
    continue
  fi

  # Run it and read the verdict
  "$directory/bce_tile_tb" +verilator+seed+$((templates * 7)) > "$directory/run.log" 2>&1
  grep -v "^- " "$directory/run.log"
  if ! grep -q "^TILE PASS" "$directory/run.log" || grep -q "^TILE FAIL" "$directory/run.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
