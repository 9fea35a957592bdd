# fails: ERROR self-test fail bits 0000000000000, expected
# edits: build/d512/src/rtl/tseq_mbist.sv
# runs: stuck-cell-8
# The capture words' and the entry word's compares are masked at addresses
# 256 to 511 like the lanes', so a stuck cell there sets no fail bit. The
# selftest run of sign-off passes on this copy.
s/^\( *assign mismatch\[[^]]*\] = \)\(cap_q.*\);$/\1compare_lane \& (\2);/
