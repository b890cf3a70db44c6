#!/usr/bin/env bash
# usage: scripts/ci.sh, from the project's root
set -uo pipefail
cd "$(dirname "$0")/.."

placed=build/flow/results/3_place
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step model python3 model/test_model.py
step bench-assertions tb/run.sh verilator
step bench-four-state tb/run.sh simulator
step eco-model make eco-model
step eco-bench make eco-bench
step signoff-function signoff run signoff/binner.toml --only lock,design,bench,mutants,coverage -j 4
step place make place
step equivalence make equivalence EQ_NETLIST=$placed.v
step floorplan make check-floorplan
step signoff-early signoff run signoff/binner.toml --early $placed.def

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
