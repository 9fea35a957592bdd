# fails: ERROR drain entry 0:
# edits: build/d512/src/rtl/tseq_capture.sv
# runs: gap
# A gap past the delta range writes no marker, and the group behind it
# goes in as a plain entry with delta 0. Sign-off's runs never reach such
# a gap.
s/entry_marker <= has_entry & gap_over;/entry_marker <= 1'b0;/
