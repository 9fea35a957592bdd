#!/bin/bash
# Marker entries: the capture unit bench, then the whole block across a gap
# of more than 2^24 groups. Fails on any error.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/marker
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# Capture unit
verilator --binary --timing -j 4 --threads 1 \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module tseq_marker_tb --Mdir "$out/obj" -o marker \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/rtl/tseq_sram_256x64.sv" \
  "$root/rtl/tseq_sram_256x32.sv" \
  "$root/rtl/tseq_capture.sv" \
  "$root/tests/marker/tseq_marker_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/marker" | tee "$out/run.log"
unit=0
grep -q "^MARKER PASS" "$out/run.log" || unit=1

# Whole block, for two runs that the sign-off bench can't hold: the gap run
# takes about 17 million cycles, and the core reset run here has every SRAM
# scrambled at each reset edge by a bind into the kit's model.
rtl=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")
verilator --binary --timing -j 4 --threads 1 \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY \
  -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module tseq_tb --Mdir "$out/gap_obj" -o gap \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/tests/marker/tseq_cells.sv" \
  $rtl "$root/model/tseq_model.sv" "$root/tb/tseq_sram_scramble.sv" "$root/tb/tseq_tb.sv" > "$out/gap_build.log" 2>&1 || { tail -40 "$out/gap_build.log"; exit 1; }

(cd "$root" && "$out/gap_obj/gap" +test=core_reset +seed=6 +period_ns=7) | tee "$out/core_reset.log"
(cd "$root" && "$out/gap_obj/gap" +test=gap +seed=14 +period_ns=7) | tee "$out/gap.log"
grep -q "^BENCH PASS" "$out/core_reset.log" && grep -q "^BENCH PASS" "$out/gap.log" && [ "$unit" = 0 ]
