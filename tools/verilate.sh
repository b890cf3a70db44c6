#!/usr/bin/env bash
# usage: tools/verilate.sh OBJDIR TOP [OPTIONS AND FILES ...]
# Builds a netlist bench as one executable, OBJDIR/TOP, in the simulator's
# two-state mode. Registers start from random values, so a run must not lean on
# a reset value that the netlist never loads.
set -euo pipefail
objdir=$1
top=$2
shift 2
exec poppy verilate --binary --timing --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --timescale 1ns/1ps \
  -j "${SIM_THREADS:-4}" --Mdir "$objdir" --top-module "$top" -o "$top" "$@"
