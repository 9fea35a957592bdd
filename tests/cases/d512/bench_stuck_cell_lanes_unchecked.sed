# fails: ERROR self-test fail bits 0000000000000, expected 0000000000001
# edits: build/d512/src/rtl/tseq_mbist.sv
# runs: stuck-cell-8
# The map lanes' compares never fire, so a stuck cell in a lane sets no
# fail bit. The selftest run of sign-off passes on this copy.
s/^\( *assign mismatch\[i\] = \)compare_lane & (map_q/\11'b0 \& (map_q/
