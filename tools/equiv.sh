#!/bin/sh
set -eu
top=$1
netlist=$(realpath "$3")
stages=$(realpath "$4")
root=$(pwd)

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# reference from the RTL, without the scan outputs that only the layout drives
libs=""
for lib in $SLOW_LIBS; do
  libs="$libs --lib $lib"
done
defines=""
for define in $EQUIV_DEFINES; do
  defines="$defines -D $define"
done
removed=""
for port in $EQUIV_SCAN_OUTPUTS; do
  removed="$removed --remove-port $port"
done
(cd "$root" && gatesyn ref --top "$top" $libs $defines $removed \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_FILES)

# the netlist without the scan outputs, which become inner wires, and without the tap cells
EQUIV_SCAN_OUTPUTS="$EQUIV_SCAN_OUTPUTS" perl -0pe '
  my %drop = map { $_ => 1 } split(" ", $ENV{EQUIV_SCAN_OUTPUTS});
  s{^(module\s+\S+\s*\()([^;]*)\);}{my ($head, $ports) = ($1, $2);
    $ports = join(",", grep { my $p = $_; $p =~ s/\s//g; !$drop{$p} } split(/,/, $ports)); "$head$ports);"}me;
  for my $port (keys %drop) { s/^(\s*)output\s+(\[\d+:\d+\]\s+)?$port;/$1wire $2$port;/m }
  s/^\s*TAPCELL_\S+\s+\S+\s+\(\);\n//mg;
' "$netlist" > "$work/in/net.v"

liberty=$(for lib in $SLOW_LIBS; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${liberty%, }|" -e "s|@CONSTANTS@|$EQUIV_CONSTANTS|" \
  -e "s|@THREADS@|$THREADS|" "$root/tools/equiv.yaml" > "$work/job.yaml"

# only exit 0 is a proof
cd "$work"
taskset -c "$CPUS" eqcheck --config job.yaml
