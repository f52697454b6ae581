#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

lanes=16
simulator=verilator
only=""
jobs=8
period_ns=1.0
build=1
source=.
bench=top
config=""
design=designs/c3d_top.json
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --no-build) build=0; shift ;;
    --source) source=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --config) config=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --period) period_ns=$2; shift 2 ;;
    *) echo "usage: tb/run_bench.sh [--lanes 16|8] [--simulator verilator|other] [--only TEST] [--jobs N] [--no-build]" \
         "[--source DIR] [--bench top|tile] [--config SIGNOFF_TOML] [--design DESIGN_JSON] [--period NS]" >&2
       exit 2 ;;
  esac
done
if ! awk -v ns="$period_ns" 'BEGIN { exit !(ns ~ /^([0-9]+\.?[0-9]*|\.[0-9]+)$/ && ns + 0 > 0) }'; then
  echo "bad period $period_ns" >&2
  exit 2
fi

folder=build/tb/$bench-lanes$lanes-$simulator
[ "$source" = . ] || folder=build/tb/$(basename "$source")-$bench-lanes$lanes-$simulator
mkdir -p "$folder/logs"

# sources, from a patched copy of rtl/ and tb/ where --source names one
case "$bench" in
  top)
    top=c3d_tb
    files=$(cat tb/c3d_tb.f)
    # the runs are the bench entries of the design description
    mapfile -t runs < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)
' "$design")
    ;;
  tile)
    top=c3d_tile_tb
    files="$(grep -v -e c3d_top -e c3d_tb -e handshake -e cfg_ring -e c3d_seq -e c3d_xchg -e gress tb/c3d_tb.f)
tb/c3d_tile_tb.sv"
    if [ -z "$config" ]; then
      config=signoff/c3d_tile.toml
      [ "$source" = . ] || config=signoff/c3d_tile_eco.toml
    fi
    # the runs are those of the tile bench in the sign-off configuration
    mapfile -t runs < <(python3 -c '
import sys, tomllib
for bench in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"]:
    if bench["top"] == "c3d_tile_tb":
        print("\n".join(bench["plusargs"]))
        break
' "$config")
    ;;
  *) echo "unknown bench $bench" >&2; exit 2 ;;
esac
if [ "$source" != . ]; then
  files=$(sed -e "s|^rtl/|$source/rtl/|" -e "s|^tb/|$source/tb/|" <<< "$files")
fi
echo "$files" > "$folder/files.f"

# build once
if [ "$simulator" = verilator ] && [ "$build" -eq 1 ]; then
  start=$(date +%s)
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps +define+C3D_LANES="$lanes" \
    -f "$folder/files.f" --top-module $top -Mdir "$folder/obj" -o bench -j "$jobs" \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }
  echo "built in $(( $(date +%s) - start )) s"
# any other simulator comes as a command prefix that takes Verilator's source options
elif [ "$simulator" != verilator ] && [ -z "${SIMULATOR:-}" ]; then
  echo "SIMULATOR is not set" >&2
  exit 2
fi

passed=0
failed=0
total_ms=0
printf '%-55s %-6s %8s  %s\n' run result seconds figures
for plusargs in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' <<< "$plusargs")
  if [ -n "$only" ] && [ "$test" != "$only" ]; then
    continue
  fi
  name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
  log="$folder/logs/$(tr '/=,' '___' <<< "$name").log"
  seed=$(sed -n 's/.*+seed=\([0-9]*\).*/\1/p' <<< "$plusargs")
  set -- $plusargs +period_ns=$period_ns
  start=$(date +%s%N)
  if [ "$simulator" = verilator ]; then
    "$folder/obj/bench" "$@" > "$log" 2>&1 || true
  else
    $SIMULATOR --timescale 1ns/1ps +define+C3D_LANES="$lanes" -f "$folder/files.f" --top $top --seed "${seed:-1}" \
      "$@" > "$log" 2>&1 || true
  fi
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$(( total_ms + ms ))

  # the simulator's own closing report lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
    passed=$(( passed + 1 ))
  else
    result=FAIL
    failed=$(( failed + 1 ))
  fi
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-55s %-6s %8s  %s\n' "$name" "$result" "$(awk -v ms="$ms" 'BEGIN { printf "%.2f", ms / 1000 }')" "$figures"
done
echo "all runs together: $(awk -v ms="$total_ms" 'BEGIN { printf "%.2f", ms / 1000 }') s"
echo "$passed passed, $failed failed"
if [ $(( passed + failed )) -eq 0 ]; then
  echo "no run${only:+ named $only}" >&2
  exit 1
fi
[ "$failed" -eq 0 ]
