#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

lanes=16
jobs=4
only=""
bad=""
build=1
usage="usage: tb/run_load_rule.sh [--lanes 16|8] [--jobs N] [--only TEST] [--bad CASE] [--no-build]"
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --bad) bad=$2; shift 2 ;;
    --no-build) build=0; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
case "$lanes" in
  16|8) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

# patched RTL and benches of release 1.1, as the make include of the ECO writes them
python3 scripts/apply_patches.py --out build/eco --source rtl --source tb eco/*.patch > /dev/null
rtl=$root/build/eco/rtl
tiles=$(sed -n 's/.*localparam int TILES = \([0-9]*\);.*/\1/p' "$rtl/c3d_pkg.sv")
if [ -z "$tiles" ]; then
  echo "no TILES in $rtl/c3d_pkg.sv" >&2
  exit 1
fi

# a self-test case is a patch to a copy of the top's RTL, with the runs and the failures it must give
if [ -n "$bad" ]; then
  expect=tests/load_rule/$bad.expect
  folder=build/load_rule/$bad-lanes$lanes
  rtl=$root/$folder/src/rtl
  if [ "$build" -eq 1 ]; then
    rm -rf "$folder/src"
    mkdir -p "$folder/src"
    cp -r build/eco/rtl "$folder/src/rtl"
    patch -p1 -d "$folder/src" --batch --forward --no-backup-if-mismatch --reject-file=- \
      -i "$root/tests/load_rule/$bad.patch" > "$folder/patch.log" 2>&1 || { cat "$folder/patch.log"; exit 1; }
  fi
  mapfile -t runs < <(sed -n 's/^run //p' "$expect")
  mapfile -t failures < <(sed -n 's/^fail //p' "$expect")
  if [ "${#runs[@]}" -eq 0 ] || [ "${#failures[@]}" -eq 0 ]; then
    echo "$expect names no run or no failure" >&2
    exit 1
  fi
else
  folder=build/load_rule/lanes$lanes
  # the runs are the bench entries of the design description
  mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("designs/c3d_top.json"))["bench"]["plusargs"]:
    print(entry)
')
fi
mkdir -p "$folder/logs"

# the top's bench with one checker on each tile's load port
if [ "$build" -eq 1 ]; then
  start=$(date +%s)
  sed -e "s#^rtl/#$rtl/#" -e "s#^tb/#$root/build/eco/tb/#" -e "s#^sim/#$root/sim/#" tb/c3d_tb.f > "$folder/files.f"
  printf "$root/build/eco/tb/%s\n" c3d_load_rule_check.sv c3d_load_rule_tb.sv >> "$folder/files.f"
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps +define+C3D_LANES="$lanes" \
    -f "$folder/files.f" --top-module c3d_load_rule_tb -Mdir "$folder/obj" -o c3d_load_rule_tb -j "$jobs" \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }
  echo "built in $(( $(date +%s) - start )) s"
fi
if [ ! -x "$folder/obj/c3d_load_rule_tb" ]; then
  echo "no build in $folder" >&2
  exit 1
fi

# runs, up to --jobs at a time
selected=()
for plusargs in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' <<< "$plusargs")
  if [ -z "$only" ] || [ "$test" = "$only" ]; then
    selected+=("$plusargs")
  fi
done
if [ "${#selected[@]}" -eq 0 ]; then
  echo "no run selected" >&2
  exit 1
fi

log_of() {
  echo "$folder/logs/$(sed 's/^+//; s/ +/,/g' <<< "$1" | tr '/=,' '___').log"
}

run_one() {
  local log start
  log=$(log_of "$1")
  start=$(date +%s%N)
  "$folder/obj/c3d_load_rule_tb" $1 +period_ns=1.0 > "$log" 2>&1 || true
  echo $(( ($(date +%s%N) - start) / 1000000 )) > "$log.ms"
}

start=$(date +%s%N)
for plusargs in "${selected[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_one "$plusargs" &
done
wait
wall_ms=$(( ($(date +%s%N) - start) / 1000000 ))

# A run passes when the bench's own BENCH PASS is its last line but for the checkers' summaries, no BENCH FAIL is
# printed, and every checker gave its summary.
declare -a low_beats
for (( tile = 0; tile < tiles; tile++ )); do
  low_beats[tile]=0
done
passed=0
failed=0
unexpected=0
declare -A seen
number='\([0-9]*\)'
summary="^LOAD RULE tile $number: $number beats, $number while ld_ready was 0 in [0-9]* low periods,"
summary+=" at most $number in one,"
summary+=" latest $number edges after a fall, [0-9]* words left before lane 3, $number breaks\$"
printf '%-55s %-6s %8s  %s\n' run result seconds "beats, while ld_ready 0, most in one low period, latest edge, breaks"
for plusargs in "${selected[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
  log=$(log_of "$plusargs")
  parsed=$(sed -n "s/$summary/\\1 \\2 \\3 \\4 \\5 \\6/p" "$log")
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | grep -v '^LOAD RULE tile ' | tail -1 || true)
  summaries=$(grep -c . <<< "$parsed" || true)
  if [ "$summaries" -eq "$tiles" ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
    passed=$(( passed + 1 ))
  else
    result=FAIL
    failed=$(( failed + 1 ))
  fi

  # fewest beats and fewest while ld_ready was 0 over the tiles, then the most, the latest and all breaks
  figures="no summary"
  [ -z "$parsed" ] || figures=$(awk '{
      if (NR == 1 || $2 < fewest) fewest = $2
      if (NR == 1 || $3 < fewest_low) fewest_low = $3
      if ($4 > most) most = $4
      if ($5 > latest) latest = $5
      breaks += $6
    }
    END { printf "%d, %d, %d, %d, %d", fewest, fewest_low, most, latest, breaks }' <<< "$parsed")
  while read -r tile beats low rest; do
    if [ -n "$tile" ]; then
      low_beats[tile]=$(( low_beats[tile] + low ))
    fi
  done <<< "$parsed"
  seconds=$(awk -v ms="$(cat "$log.ms")" 'BEGIN { printf "%.2f", ms / 1000 }')
  printf '%-55s %-6s %8s  %s\n' "$name" "$result" "$seconds" "$figures"

  if [ -n "$bad" ]; then
    while read -r line; do
      matched=0
      for pattern in "${failures[@]}"; do
        if grep -qP -- "$pattern" <<< "$line"; then
          matched=1
          [ -n "${seen[$pattern]:-}" ] || seen[$pattern]="$line"
        fi
      done
      if [ "$matched" -eq 0 ]; then
        echo "unexpected: $line"
        unexpected=$(( unexpected + 1 ))
      fi
    done < <(grep '^BENCH FAIL load rule' "$log" || true)
  else
    grep '^BENCH FAIL' "$log" | head -3 || true
  fi
done
echo "all runs together: $(awk -v ms="$wall_ms" 'BEGIN { printf "%.2f", ms / 1000 }') s wall time with $jobs at a time"

# the self-test passes only if every run failed with the expected lines and no other
if [ -n "$bad" ]; then
  status=0
  for pattern in "${failures[@]}"; do
    if [ -n "${seen[$pattern]:-}" ]; then
      echo "expected and seen: ${seen[$pattern]}"
    else
      echo "expected and not seen: $pattern"
      status=1
    fi
  done
  if [ "$passed" -ne 0 ] || [ "$unexpected" -ne 0 ]; then
    status=1
  fi
  if [ "$status" -eq 0 ]; then
    echo "self-test $bad: the check failed as expected on ${#selected[@]} run(s)"
  else
    echo "self-test $bad: the check did not fail as expected"
  fi
  exit $status
fi

# every tile must have seen beats while its ld_ready was 0, or the count went unchecked
echo "beats while ld_ready was 0, over all runs, tiles 0 to $(( tiles - 1 )): ${low_beats[*]}"
for (( tile = 0; tile < tiles; tile++ )); do
  if [ "${low_beats[tile]}" -eq 0 ]; then
    echo "tile $tile saw no beat while ld_ready was 0 in any run"
    failed=$(( failed + 1 ))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
