#!/bin/bash
# Self-test bench inputs: the netlist, the bench and any model copies
# Usage: prepare.sh NETLIST OUTDIR [MODEL...]; MBIST_BENCH names another bench
set -euo pipefail

netlist=$1
here=$(cd "$(dirname "$0")" && pwd)

[ -f "$netlist" ] || { echo "mbist: missing $netlist"; exit 1; }
mkdir -p "$2"
out=$(cd "$2" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

: > "$out/sources.f"
for model in "${@:3}"; do
  [ -f "$model" ] || { echo "mbist: missing $model"; exit 1; }
  echo "$(cd "$(dirname "$model")" && pwd)/$(basename "$model")" >> "$out/sources.f"
done
bench=${MBIST_BENCH:-$here/tseq_mbist_tb.sv}
[ -f "$bench" ] || { echo "mbist: missing $bench"; exit 1; }
bench=$(cd "$(dirname "$bench")" && pwd)/$(basename "$bench")
printf '%s\n' "$netlist" "$bench" >> "$out/sources.f"
