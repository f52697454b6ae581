#!/usr/bin/env bash
# four-state simulation from X, with the cells' timing off: tools/simulate.sh TOP FILE_LIST [+PLUSARG ...]
set -euo pipefail
top=$1
files=$2
shift 2
exec taskset -c "${CPUS:-0-7}" poppy sim -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" -f "$files" \
  --top "$top" "$@"
