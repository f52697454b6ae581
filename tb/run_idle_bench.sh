#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: tb/run_idle_bench.sh [--lanes 16|8] [--simulator verilator|other] [--only TEST] [--jobs N] [--rtl DIR]
       [--out DIR] [--no-build] [--period NS]"
lanes=16
simulator=verilator
only=""
jobs=4
rtl=""
folder=""
build=1
period_ns=""
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --out) folder=$2; shift 2 ;;
    --no-build) build=0; shift ;;
    --period) period_ns=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

# the clk period goes to every run where it is given, and the bench takes 1 ns otherwise
period=()
if [ -n "$period_ns" ]; then
  if ! awk -v ns="$period_ns" 'BEGIN { exit !(ns ~ /^([0-9]+\.?[0-9]*|\.[0-9]+)$/ && ns + 0 > 0) }'; then
    echo "bad period $period_ns" >&2
    exit 2
  fi
  period=("+period_ns=$period_ns")
fi

# The runs of the bench. Each run kind splits its sweeps over its seeds: wake over seeds 1 to 7, ring_idle and
# reset_idle over seeds 1 and 2.
runs=(
  "+test=idle"
  "+test=wake +seed=1"
  "+test=wake +seed=2"
  "+test=wake +seed=3"
  "+test=wake +seed=4"
  "+test=wake +seed=5"
  "+test=wake +seed=6"
  "+test=wake +seed=7"
  "+test=ring_idle +seed=1"
  "+test=ring_idle +seed=2"
  "+test=reset_idle +seed=1"
  "+test=reset_idle +seed=2 +verilator+rand+reset+2 +verilator+seed+5"
)

# the release RTL is the released rtl/ with the ring queue patch, refreshed as the make flow does
if [ -z "$rtl" ]; then
  rtl=build/eco/rtl
  python3 scripts/apply_patches.py --out build/eco --source rtl eco/1_ring_queue_rtl.patch > /dev/null
fi
[ -n "$folder" ] || folder=build/idle_bench/lanes$lanes-$simulator
mkdir -p "$folder/logs"
rm -f "$folder"/logs/*

# design files and bench files in the order of the design description, with this bench for the top's
python3 - "$rtl" > "$folder/files.f" <<'EOF'
import json
import pathlib
import sys

rtl = pathlib.Path(sys.argv[1])
design = json.load(open("designs/c3d_tile_eco.json"))
for path in design["files"] + design["bench"]["files"]:
    name = pathlib.Path(path).name
    if path.startswith("build/eco/rtl/"):
        print(rtl / name)
    elif name == "c3d_tb_pkg.sv":
        print("tb/c3d_tb_pkg.sv")
for model in ("sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv", "sim/ICGx1_ASAP7_75t_R.sv"):
    print(model)
print("tb/c3d_idle_tb.sv")
EOF

if [ "$simulator" = verilator ]; then
  if [ "$build" -eq 1 ]; then
    start=$(date +%s)
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps +define+C3D_LANES="$lanes" \
      -f "$folder/files.f" --top-module c3d_idle_tb -Mdir "$folder/obj" -o bench -j "$jobs" \
      > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }
    echo "built in $(( $(date +%s) - start )) s"
  fi
elif [ "$simulator" != other ]; then
  echo "$usage" >&2
  exit 2
fi

# one run: its log, and a line of result, wall time and simulated time
run_one() {
  local plusargs=$1
  local name log start ms
  name=$(sed 's/^+//; s/ +/,/g; s/[\/=]/_/g' <<< "$plusargs")
  log="$folder/logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  if [ "$simulator" = verilator ]; then
    "$folder/obj/bench" $plusargs "${period[@]}" > "$log" 2>&1 || true
  else
    # The simulator named in tools/README.rst, through its wrapper. It starts threads of its own beside the one asked
    # for, so all runs share the cores of CPUS, four unless set.
    THREADS=1 CPUS="${CPUS:-0-3}" tools/simulate.sh c3d_idle_tb "$folder/files.f" +define+C3D_LANES="$lanes" \
      $plusargs "${period[@]}" > "$log" 2>&1 || true
  fi
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  echo "$ms" > "$log.ms"
}

pending=()
for plusargs in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' <<< "$plusargs")
  if [ -n "$only" ] && [ "$test" != "$only" ]; then
    continue
  fi
  pending+=("$plusargs")
done
if [ ${#pending[@]} -eq 0 ]; then
  echo "no run${only:+ named $only}" >&2
  exit 1
fi

for plusargs in "${pending[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_one "$plusargs" &
done
wait

passed=0
failed=0
printf '%-60s %-6s %9s %9s  %s\n' run result seconds sim_us figures
for plusargs in "${pending[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g; s/[\/=]/_/g' <<< "$plusargs")
  log="$folder/logs/$name.log"
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
    passed=$(( passed + 1 ))
  else
    result=FAIL
    failed=$(( failed + 1 ))
  fi
  simulated=$(sed -n 's/^[0-9]* cycles, \([0-9]*\) ns,.*/\1/p' "$log" | tail -1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-60s %-6s %9s %9s  %s\n' "$name" "$result" \
    "$(awk -v ms="$(cat "$log.ms")" 'BEGIN { printf "%.2f", ms / 1000 }')" \
    "$(awk -v ns="${simulated:-0}" 'BEGIN { printf "%.1f", ns / 1000 }')" "$figures"
  if [ "$result" = FAIL ]; then
    grep -m 3 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /' || true
  fi
done

# offsets swept, over all runs; a full sweep must take every offset of its window once all runs have run
coverage=0
python3 - "$folder/logs" "${only:+partial}" <<'EOF' || coverage=1
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
partial = len(sys.argv) > 2 and sys.argv[2] == "partial"
kinds = {}
for log in sorted(folder.glob("*.log")):
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(r"SWEEP\s+(full|sample) (\w+) (\d+)\.\.(\d+):(.*)", line)
        if not found:
            continue
        scope, kind, first, last, offsets = found.groups()
        entry = kinds.setdefault(kind, [scope, int(first), int(last), set(), 0])
        outside = re.search(r"outside (\d+)", offsets)
        entry[4] += int(outside.group(1)) if outside else 0
        entry[3].update(int(value) for value in re.sub(r"outside \d+", "", offsets).split())

def spans(values):
    values = sorted(values)
    text = []
    start = None
    for index, value in enumerate(values):
        if start is None:
            start = value
        if index + 1 == len(values) or values[index + 1] != value + 1:
            text.append(str(start) if start == value else f"{start}-{value}")
            start = None
    return ",".join(text) or "none"

missing_any = False
for kind, (scope, first, last, offsets, outside) in sorted(kinds.items()):
    missing = set(range(first, last + 1)) - offsets
    print(f"sweep {kind} ({scope}, {first} to {last}): {len(offsets & set(range(first, last + 1)))} offsets, "
          f"taken {spans(offsets)}" + (f", {outside} outside" if outside else ""))
    if scope == "full" and missing:
        print(f"    missing {spans(missing)}")
        missing_any = missing_any or not partial
sys.exit(1 if missing_any else 0)
EOF

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$coverage" -eq 0 ]
