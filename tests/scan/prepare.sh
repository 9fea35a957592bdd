#!/bin/bash
# Scan shift bench inputs: chain table and flop taps from the layout's chain file
# Usage: prepare.sh NETLIST CHAINS OUTDIR
set -euo pipefail

netlist=$1
chains=$2
here=$(cd "$(dirname "$0")" && pwd)

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "scan: missing $file"; exit 1; }
done
mkdir -p "$3"
out=$(cd "$3" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

# The chain file gives a header line per chain, then its flops from scan
# input to scan output. A lockup line names a latch that adds no stage.
awk -v table="$out/chains.sv" -v taps="$out/taps.sv" '
  function fail(message) {
    print "scan: " FILENAME ":" FNR ": " message > "/dev/stderr"
    failed = 1
    exit 1
  }
  BEGIN { count = 0; lockups = 0 }
  /^#/ || NF == 0 { next }
  $1 == "chain" {
    if (NF != 5 || $2 != count) fail("bad chain header: " $0)
    port_in = $3; sub(/^scan_in\[/, "", port_in); sub(/\]$/, "", port_in)
    port_out = $4; sub(/^scan_out\[/, "", port_out); sub(/\]$/, "", port_out)
    if (port_in !~ /^[0-9]+$/ || port_out !~ /^[0-9]+$/) fail("bad ports: " $0)
    chain_in[count] = port_in
    chain_out[count] = port_out
    declared[count] = $5
    length_of[count] = 0
    count++
    next
  }
  $1 == "lockup" { lockups++; next }
  {
    if (count == 0) fail("flop before the first chain header")
    if ($1 in seen) fail("flop in two places: " $1)
    seen[$1] = 1
    k = count - 1
    name[k, length_of[k]] = $1
    length_of[k]++
  }
  END {
    if (failed) exit 1
    if (count == 0) fail("no chains")
    longest = 0
    for (k = 0; k < count; k++) {
      if (length_of[k] != declared[k])
        fail("chain " k " lists " length_of[k] " flops, its header " declared[k])
      if (length_of[k] > longest)
        longest = length_of[k]
    }

    print "`timescale 1ns/1ps" > table
    print "package tseq_scan_chains;" > table
    printf "  localparam int CHAIN_COUNT = %d;\n", count > table
    printf "  localparam int LENGTH_MAX = %d;\n", longest > table
    printf "  localparam int LOCKUP_COUNT = %d;\n", lockups > table
    for (k = 0; k < count; k++) {
      separator = k ? ", " : ""
      list_in = list_in separator chain_in[k]
      list_out = list_out separator chain_out[k]
      list_length = list_length separator length_of[k]
    }
    printf "  localparam int CHAIN_IN [CHAIN_COUNT] = %c{%s};\n", 39, list_in > table
    printf "  localparam int CHAIN_OUT [CHAIN_COUNT] = %c{%s};\n", 39, list_out > table
    printf "  localparam int CHAIN_LENGTH [CHAIN_COUNT] = %c{%s};\n", 39, list_length > table
    print "endpackage" > table

    # Flop outputs by chain position, found upwards from the bench
    print "`timescale 1ns/1ps" > taps
    print "module tseq_scan_taps;" > taps
    print "  import tseq_scan_chains::*;" > taps
    print "  wire q [CHAIN_COUNT][LENGTH_MAX];" > taps
    for (k = 0; k < count; k++)
      for (j = 0; j < length_of[k]; j++)
        printf "  assign q[%d][%d] = dut.\\%s .Q;\n", k, j, name[k, j] > taps
    print "endmodule" > taps
  }
' "$chains"

# Every scan flop of the netlist must be on a chain, apart from the spare
# flops of the final layout, which stand unconnected with their inputs tied
flops=$(grep '^ *sg13g2_sdf[a-z0-9_]* ' "$netlist" | grep -c -v '^ *sg13g2_sdf[a-z0-9_]* spare_' || true)
listed=$(grep -v -e '^#' -e '^chain ' -e '^lockup ' -e '^ *$' "$chains" | wc -l)
if [ "$flops" -ne "$listed" ]; then
  echo "scan: $netlist has $flops scan flops, $chains lists $listed"
  exit 1
fi

printf '%s\n' "$out/chains.sv" "$out/taps.sv" "$netlist" "$here/tseq_scan_tb.sv" > "$out/sources.f"
