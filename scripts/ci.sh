#!/usr/bin/env bash
# usage: scripts/ci.sh, from the project's root
# The groups of steps share no build folder, so they run side by side. Each
# step's status and time are kept in build/ci, and a step without a status
# counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

placed=build/flow/results/3_place
grade_placed=build/binner_1100/flow/results/3_place
low_power_placed=build/binner_low_power/flow/results/3_place
gated_placed=build/binner_gated/flow/results/3_place
compact_placed=build/binner_compact/flow/results/3_place
status_dir=build/ci
rm -rf "$status_dir"
mkdir -p "$status_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@"; then
    echo pass > "$status_dir/$name.status"
  else
    echo fail > "$status_dir/$name.status"
  fi
  echo "== $name: $(cat "$status_dir/$name.status"), $((SECONDS - start)) s"
}

# the patched copy's bench builds its own simulation, so it runs alone
bench_steps=(model model-tables bench-assertions bench-four-state eco-model)
eco_steps=(eco-bench)
layout_steps=(signoff-function place equivalence floorplan signoff-early)
grade_steps=(grade-function grade-place grade-floorplan grade-early)
low_power_steps=(low-power-place low-power-floorplan low-power-early)
gated_steps=(gated-bench gated-lockstep gated-place gated-floorplan gated-early)
saturate_steps=(saturate-unit saturate-extra saturate-bench saturate-lockstep)
compact_steps=(compact-extra compact-bench compact-place compact-floorplan compact-early)

bench_group() {
  step model python3 model/test_model.py
  step model-tables python3 tests/scripts/test_model_tables.py
  step bench-assertions tb/run.sh verilator
  step bench-four-state tb/run.sh simulator
  step eco-model make eco-model
}

eco_group() {
  step eco-bench make eco-bench
}

layout_group() {
  step signoff-function signoff run signoff/binner.toml --only lock,design,bench,mutants,coverage -j 4
  step place make place
  step equivalence make equivalence EQ_NETLIST=$placed.v
  step floorplan make check-floorplan
  step signoff-early signoff run signoff/binner.toml --early $placed.def
}

# the speed grade's bench runs at its own clock, 0.909 ns
grade_group() {
  step grade-function signoff run signoff/binner_1100.toml --only lock,design,bench -j 2
  step grade-place make grade-place NUM_CORES=4
  step grade-floorplan make grade-check-floorplan NUM_CORES=4
  step grade-early signoff run signoff/binner_1100.toml --early $grade_placed.def
}

# the power-recovered part's function is the patched copy's, whose bench the
# eco group runs at 1.0 ns
low_power_group() {
  step low-power-place make low-power-place NUM_CORES=4
  step low-power-floorplan make low-power-check-floorplan NUM_CORES=4
  step low-power-early signoff run signoff/binner_low_power.toml --early $low_power_placed.def
}

# the register-gated part's RTL is a copy of its own, so its bench runs here
gated_group() {
  step gated-bench make gated-bench
  step gated-lockstep make gated-lockstep LOCKSTEP_CYCLES=50000 LOCKSTEP_SEEDS="1 2"
  step gated-place make gated-place NUM_CORES=4
  step gated-floorplan make gated-check-floorplan NUM_CORES=4
  step gated-early signoff run signoff/binner_gated.toml --early $gated_placed.def
}

# the saturating counters' copy: the counter alone, the block with its counters
# preloaded near the top, the project bench, and the copy beside release 1.4's
saturate_group() {
  step saturate-unit make saturate-unit
  step saturate-extra make saturate-extra
  step saturate-bench make saturate-bench
  step saturate-lockstep make saturate-lockstep LOCKSTEP_CYCLES=50000 LOCKSTEP_SEEDS="1 2"
}

# the compact part: its own synthesis, floorplan and placement
compact_group() {
  step compact-extra make compact-extra
  step compact-bench make compact-bench
  step compact-place make compact-place NUM_CORES=4
  step compact-floorplan make compact-check-floorplan NUM_CORES=4
  step compact-early signoff run signoff/binner_compact.toml --early $compact_placed.def
}

start=$SECONDS

# the patched copies are shared by the eco, grade and power groups, so they
# are made first
make eco-src gated-src metal-src grade-design low-power-design gated-design compact-design > "$status_dir/copy.log" 2>&1 \
  || { cat "$status_dir/copy.log"; echo "ci: the patched copies were not made"; }

pids=()
for group in bench eco layout grade low_power gated saturate compact; do
  ${group}_group > "$status_dir/$group.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done
cat "$status_dir/bench.log" "$status_dir/eco.log" "$status_dir/layout.log" "$status_dir/grade.log" \
  "$status_dir/low_power.log" "$status_dir/gated.log" "$status_dir/saturate.log" "$status_dir/compact.log"

passed=0
failed=0
for name in "${bench_steps[@]}" "${eco_steps[@]}" "${layout_steps[@]}" "${grade_steps[@]}" \
  "${low_power_steps[@]}" "${gated_steps[@]}" "${saturate_steps[@]}" "${compact_steps[@]}"; do
  if [ "$(cat "$status_dir/$name.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name"
  fi
done
echo "ci: $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
