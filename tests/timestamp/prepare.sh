#!/bin/bash
# Timestamp bench inputs: the RTL files of design.json from RTL_DIR, the model
# and the bench
# Usage: prepare.sh RTL_DIR OUTDIR
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

[ -d "$1" ] || { echo "timestamp: missing $1"; exit 1; }
rtl=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)

: > "$out/sources.f"
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json"); do
  [ -f "$rtl/$(basename "$file")" ] || { echo "timestamp: missing $rtl/$(basename "$file")"; exit 1; }
  echo "$rtl/$(basename "$file")" >> "$out/sources.f"
done
printf '%s\n' "$root/model/tseq_model.sv" "$here/tseq_timestamp_tb.sv" >> "$out/sources.f"
