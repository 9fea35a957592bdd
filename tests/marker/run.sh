#!/bin/bash
# Capture unit bench for marker entries: builds and runs it, fails on any error
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/marker
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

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
grep -q "^MARKER PASS" "$out/run.log"
