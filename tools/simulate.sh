#!/usr/bin/env bash
# usage: tools/simulate.sh FILELIST TOP SEED [PLUSARGS ...]
# One bench run in the team's simulator, from the project's root.
set -euo pipefail
filelist=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$filelist" --top "$top" --seed "$seed" --timescale 1ns/1ps "$@"
