# Sign-off configuration of the 512-group capture derivative
include = "signoff/tseq-d512-layout.toml"
name = "tseq-d512"

# The kit's extra rules run on one core for most of an hour at this size,
# as for the releases
[decks]
extra_rules = false

# A stuck cell above address 255 of a capture macro. The bench may not
# reach inside the design and the kit's SRAM model has no fault of its
# own, so sign-off's bench cannot plant one; the stuck-cell run binds a
# defect into the model instead (tools/d512_tests.mk), and sign-off counts
# it here: on a copy whose capture compares are masked at addresses 256 to
# 511 it must fail, and on a clean copy pass.
[[fault]]
name = "capture_compares_masked_above_255"
build = "make d512-source && sed -i -f tests/cases/d512/bench_stuck_cell_words_masked.sed build/d512/src/rtl/tseq_mbist.sv"
command = "make d512-stuck-cell-8"
says = "self-test fail bits 0000000000000, expected 1000000000000"
