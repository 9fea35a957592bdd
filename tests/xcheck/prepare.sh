#!/bin/bash
# Four-state bench inputs: the netlist and the bench
# Usage: prepare.sh NETLIST OUTDIR
set -euo pipefail

netlist=$1
here=$(cd "$(dirname "$0")" && pwd)

[ -f "$netlist" ] || { echo "xcheck: missing $netlist"; exit 1; }
mkdir -p "$2"
out=$(cd "$2" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

printf '%s\n' "$netlist" "$here/tseq_xcheck_tb.sv" > "$out/sources.f"
