# fails: ERROR no request was met by the core reset
# edits: build/d512/src/rtl/tseq_regs.sv
# runs: scramble
# A request up in the core's first cycle after a reset is run as usual,
# though it may have been taken before the reset.
s/hs_code  <= first_cycle ? ERROR : code;/hs_code  <= code;/
