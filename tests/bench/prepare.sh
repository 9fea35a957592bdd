#!/bin/bash
# Block bench inputs for a netlist: the netlist, the bench's files and one run
# Usage: prepare.sh NETLIST OUTDIR BENCH_ROOT "PLUSARGS"
set -euo pipefail

netlist=$1
run=$4
project=$(cd "$(dirname "$0")/../.." && pwd)

[ -f "$netlist" ] || { echo "bench: missing $netlist"; exit 1; }
[ -d "$3" ] || { echo "bench: missing $3"; exit 1; }
[ -n "$run" ] || { echo "bench: no run given"; exit 1; }
root=$(cd "$3" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

# The bench's files and the core clock period as design.json lists them,
# the files taken from BENCH_ROOT
mapfile -t listed < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"])
for name in design["bench"]["files"]:
    print(name)
' "$project/design.json")
period=${listed[0]}

echo "$netlist" > "$out/sources.f"
for name in "${listed[@]:1}"; do
  [ -f "$root/$name" ] || { echo "bench: missing $root/$name"; exit 1; }
  echo "$root/$name" >> "$out/sources.f"
done
for word in $run; do
  echo "$word" >> "$out/sources.f"
done
echo "+period_ns=$period" >> "$out/sources.f"
