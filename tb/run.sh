#!/usr/bin/env bash
# usage: [BENCH_JOBS=N] [DESIGN=FILE] [BENCH_WORK=DIR] tb/run.sh [verilator|simulator] [PLUSARGS ...], every run of the bench when no plusargs are given
set -euo pipefail
cd "$(dirname "$0")/.."

engine=${1:-verilator}
shift || true
design=${DESIGN:-design.json}
work=${BENCH_WORK:-build/tb/$engine}
mkdir -p "$work/logs"

runs=("$@")
if [ ${#runs[@]} -eq 0 ] && [ -f "$design" ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=six_bin"
    "+test=quarter"
    "+test=idle"
    "+test=random +seed=1"
    "+test=config"
    "+test=boundary"
    "+test=tiled"
    "+test=large_small"
    "+test=exhaust"
    "+test=clear"
    "+test=resets"
  )
fi

# RTL and bench from the design file once it exists, else every file in rtl/
# with the package first and the bench of tb/bench.f
if [ -f "$design" ]; then
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
lines = design["files"] + ["+incdir+" + folder for folder in bench["inc"]]
lines += ["+define+" + define.replace("\"", "\\\"") for define in bench.get("defines", [])]
print("\n".join(lines + bench["files"]))' "$design" > "$work/files.f"
else
  { echo rtl/binner_pkg.sv; ls rtl/*.sv | grep -v '^rtl/binner_pkg.sv$'; cat tb/bench.f; } > "$work/files.f"
fi

case $engine in
  verilator)
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${BENCH_JOBS:-4}" \
      --top-module binner_tb -f "$work/files.f" --Mdir "$work/obj" -o binner_tb > "$work/build.log" 2>&1 \
      || { tail -30 "$work/build.log"; exit 1; }
    ;;
  simulator)
    # the simulator's own command line lives with the other tool files
    hook=${SIMULATE:-tools/simulate.sh}
    [ -x "$hook" ] || { echo "no simulator hook at $hook"; exit 1; }
    ;;
  *)
    echo "unknown engine $engine"
    exit 1
    ;;
esac

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log=$work/logs/$name.log
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  if [ "$engine" = verilator ]; then
    "$work/obj/binner_tb" $plusargs +period_ns=1 > "$log" 2>&1 || status=$?
  else
    "$hook" "$work/files.f" binner_tb "${seed:-1}" $plusargs +period_ns=1 > "$log" 2>&1 || status=$?
  fi
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')

  # a pass needs exit 0, BENCH PASS as the last line printed, and no failure anywhere
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  note=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  if [ "$status" -ne 0 ]; then
    note="exit $status $note"
  fi
  printf '%-22s %-4s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$note"

  # a failed run shows its first failed assertion, else its first error
  if [ "$verdict" = FAIL ]; then
    first=$(grep -m1 -i 'assertion failed' "$log" || grep -m1 -iE 'error|BENCH FAIL' "$log" || true)
    echo "  ${first:-no error line in $log}"
  fi
done
echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
