#!/bin/bash
# Floorplan check against a layout with one port buffer off its pin
set -euo pipefail
level=${LEVEL:-bce_tile}
out=build/floorplan_negative
mkdir -p $out
export LEVEL=$level CHECK_DB=$out/${level}_moved.odb
openroad -exit -no_init -threads 1 tests/floorplan/move_port_buffer.tcl >$out/move.log 2>&1 || { tail -5 $out/move.log; exit 1; }
grep '^move_port_buffer:' $out/move.log
if openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl >$out/check.log 2>&1; then
  echo "floorplan negative: FAIL, the check passed a layout with a port buffer off its pin"
  exit 1
fi
if ! grep -q 'MISS .*buffer.*from its pin' $out/check.log; then
  echo "floorplan negative: FAIL, the check failed for another reason:"
  grep MISS $out/check.log || tail -5 $out/check.log
  exit 1
fi
grep 'MISS .*from its pin' $out/check.log
echo "floorplan negative: PASS, the check caught the moved buffer"
