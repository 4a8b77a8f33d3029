#!/usr/bin/env bash
# Center reset mutant proof
set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/formal_center_reset"
mkdir -p "$build"

failed=0

# Run one task and read its status
run_task() {
  local task="$1"
  local expect="$2"
  local dir="$build/$task"
  echo "== $task: proving, expecting $expect"
  (cd "$here" && sby -f -d "$dir" center_reset.sby "$task") > "$dir.log" 2>&1
  local status
  status="$(cat "$dir/status" 2>/dev/null | awk '{print $1}')"
  grep -E "summary: (engine_0|successful|Elapsed)|DONE" "$dir.log"
  if [ "$status" = "$expect" ]; then
    echo "== $task: $status as expected"
  else
    echo "FAIL $task: status '${status:-none}', expected $expect, see $dir.log"
    failed=$((failed + 1))
  fi
}

# Prove the mutant, then show that a lost reset which reaches an output is found
run_task mutant PASS
run_task broken FAIL

if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
