# model: RM_IHPSG13_1P_256x64_c2_bm_bist.v
# A copy under its own name with read data bit 17 stuck at 1, counted by the
# bench like the kit's model
s/^module RM_IHPSG13_1P_256x64_c2_bm_bist (/module RM_IHPSG13_1P_256x64_c2_bm_bist_stuck (/
s/\.A_DOUT(A_DOUT)/.A_DOUT(dout_array)/
/^`ifdef FUNCTIONAL/i\
    wire [63:0] dout_array;\
    assign A_DOUT = dout_array | 64'h0000_0000_0002_0000;\

$a\
bind RM_IHPSG13_1P_256x64_c2_bm_bist_stuck tseq_mbist_watch watch (.*);
