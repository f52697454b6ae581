#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: tb/run_gate_check.sh [--seed N] [--cycles N] [--rtl DIR] [--jobs N] [--selftest]"
seed=1
cycles=20000
rtl=""
jobs=4
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

# release 2.0 RTL, refreshed as the make flow writes it unless a folder is given
if [ -z "$rtl" ]; then
  make --no-print-directory -n power-tile > /dev/null
  rtl=build/power/rtl
fi
if ! grep -q u_root_gate "$rtl/c3d_tile.sv"; then
  echo "no root gate in $rtl/c3d_tile.sv" >&2
  exit 1
fi
folder=build/gate_check
mkdir -p "$folder"

# file list of one run: the tile's files in the order of its design description, with a run's own copies first
write_files() {
  local out=$1 own=$2
  python3 - "$rtl" "$own" > "$out" <<'EOF'
import json
import pathlib
import sys

rtl = pathlib.Path(sys.argv[1])
own = pathlib.Path(sys.argv[2])
for path in json.load(open("designs/c3d_tile_2_0.json"))["files"]:
    name = pathlib.Path(path).name
    print(own / name if (own / name).exists() else rtl / name)
for model in ("sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv", "sim/ICGx1_ASAP7_75t_R.sv"):
    print(model)
print("tb/c3d_gate_check_tb.sv")
EOF
}

# One run in its folder, through the simulator's wrapper in tools/. Each run takes one thread, and all share the
# cores of CPUS, 8 to 14 unless set.
run_one() {
  local run=$1 start status
  start=$(date +%s%N)
  status=0
  THREADS=1 CPUS="${CPUS:-8-14}" timeout 600 tools/simulate.sh c3d_gate_check_tb "$folder/$run/files.f" \
    +seed="$seed" +cycles="$cycles" > "$folder/$run/sim.log" 2>&1 || status=$?
  echo "$status" > "$folder/$run/status"
  echo $(( ($(date +%s%N) - start) / 1000000 )) > "$folder/$run/ms"
}

# pass, fail (a mismatch of the check), short (a count below its least) or broken (no verdict of the check)
verdict() {
  local run=$1 log=$folder/$1/sim.log status
  status=$(cat "$folder/$run/status")
  if [ "$status" -eq 0 ] && grep -q '^GATE CHECK PASS' "$log" && ! grep -q '^GATE CHECK FAIL' "$log"; then
    echo pass
  elif [ "$status" -ne 0 ] && grep -q '^GATE CHECK FAIL: a count is below its least' "$log"; then
    echo short
  elif [ "$status" -ne 0 ] && grep -q '^GATE CHECK FAIL' "$log"; then
    echo fail
  else
    echo broken
  fi
}

seconds() {
  awk -v ms="$(cat "$folder/$1/ms")" 'BEGIN { printf "%.2f", ms / 1000 }'
}

# the unmodified RTL
rm -rf "$folder/base"
mkdir -p "$folder/base"
write_files "$folder/base/files.f" "$folder/base"
run_one base
result=$(verdict base)
sed -n '/^gate check counts/,$p' "$folder/base/sim.log" | grep -v '^FATAL\|^ *Time:' || true
echo "RTL of $rtl: $result in $(seconds base) s, log $folder/base/sim.log"
if [ "$result" != pass ]; then
  grep -m 3 'GATE CHECK FAIL\|rror' "$folder/base/sim.log" || tail -5 "$folder/base/sim.log"
  exit 1
fi
[ "$selftest" -eq 1 ] || exit 0

# Each mutant is one sed expression on a copy of one RTL file, and the check must fail on it with a mismatch.
mutants=(
  "ld_awake c3d_tile.sv /assign tile_awake =/s/|| ld_valid ||/|| 1'b1 ||/"
  "reset_awake c3d_tile.sv /assign tile_awake =/s/!rst_n || !reset_n_q/1'b1/"
  "reload_inverted c3d_tile.sv /if (!reset_n_q || seq_valid || ld_valid)/s/|| ld_valid)/|| !ld_valid)/"
  "idle_63 c3d_tile.sv s/localparam int IDLE_CYCLES = 64;/localparam int IDLE_CYCLES = 63;/"
  "root_scan_off c3d_tile.sv /u_root_gate (/,/);/s/\.test_enable (scan_en)/.test_enable (1'b0)/"
  "reset_pin_off c3d_tile.sv /assign tile_awake =/s/!rst_n || !reset_n_q/!reset_n_q/"
  "sp_gate_open c3d_sram_sp.sv /u_gate (/,/);/s/\.enable (select)/.enable (1'b1)/"
  "write_gate_open c3d_sram_2p.sv /u_write_gate (/,/);/s/\.enable (write_enable)/.enable (1'b1)/"
)
names=()
for mutant in "${mutants[@]}"; do
  read -r name file expression <<< "$mutant"
  names+=("$name")
  rm -rf "${folder:?}/$name"
  mkdir -p "$folder/$name"
  sed "$expression" "$rtl/$file" > "$folder/$name/$file"
  if cmp -s "$rtl/$file" "$folder/$name/$file"; then
    echo "mutant $name changed nothing in $file" >&2
    exit 1
  fi
  diff "$rtl/$file" "$folder/$name/$file" > "$folder/$name/mutation.diff" || true
  write_files "$folder/$name/files.f" "$folder/$name"
done

start=$(date +%s%N)
for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_one "$name" &
done
wait
wall=$(awk -v ms="$(( ($(date +%s%N) - start) / 1000000 ))" 'BEGIN { printf "%.2f", ms / 1000 }')

survivors=0
for name in "${names[@]}"; do
  result=$(verdict "$name")
  changed=$(grep '^>' "$folder/$name/mutation.diff" | sed 's/^> *//' | head -1)
  printf '%-16s %-7s %6s s  %s\n' "$name" "$result" "$(seconds "$name")" "$changed"
  if [ "$result" = fail ]; then
    grep -m 1 '^GATE CHECK FAIL' "$folder/$name/sim.log" | sed 's/^/    /'
  else
    survivors=$(( survivors + 1 ))
    grep -m 3 'GATE CHECK\|rror' "$folder/$name/sim.log" | sed 's/^/    /' || tail -3 "$folder/$name/sim.log"
  fi
done
echo "mutants: ${#names[@]} run in $wall s wall time with $jobs at a time," \
  "$(( ${#names[@]} - survivors )) failed the check as required, $survivors did not"
[ "$survivors" -eq 0 ]
