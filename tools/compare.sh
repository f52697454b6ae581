#!/bin/sh
set -eu
top=$1
golden=$(realpath "$3")
candidate=$(realpath "$4")

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/differences.txt"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

libs=""
for lib in $SLOW_LIBS; do
  libs="$libs --lib $lib"
done

# registers paired by name; exit 1 is a complete list of differences, any other code but 0 no answer
cd "$work"
code=0
taskset -c "$CPUS" eqcheck in/golden.v in/candidate.v --top "$top" $libs --paired --clock clk \
  --report report.json --log eqcheck.log --threads "$THREADS" --wall 900 || code=$?
if [ "$code" -ne 0 ] && [ "$code" -ne 1 ]; then
  echo "compare: no answer (exit $code)"
  exit 2
fi

# differences as 'register NAME' for a store's data and 'pin NAME' for an output or a macro input
python3 - "$code" <<'EOF'
import json
import sys

report = json.load(open("report.json"))
comparison = report["comparison"]
differences = comparison.get("differences", [])
if sys.argv[1] == "0":
    if report["verdict"] != "EQUIVALENT" or differences:
        sys.exit(f"compare: exit 0 with verdict {report['verdict']}")
elif report["verdict"] != "NOT-EQUIVALENT" or comparison["differences_truncated"] \
        or comparison["differences_found"] != len(differences) \
        or comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    sys.exit("compare: the list of differences is incomplete")
with open("differences.txt", "w") as handle:
    for difference in differences:
        point = difference["candidate"]
        if point.endswith(":data"):
            handle.write(f"register {point[:-5]}\n")
        else:
            handle.write(f"pin {point}\n")
print(f"compare: {len(differences)} differences of {comparison['compare_points_compared']} points")
EOF
