# fails: capture word 1: 5120 self-test operations out of March C- order
# Capture word 1 has self-test address bits 0 and 8 swapped, so it runs
# through its words out of March C- order. The bus is written again from
# the self-test's address register, as in sim_mbist_lane_address.
/^ *RM_IHPSG13_1P_512x64_c2_bm_bist \\u_capture\.g_word\[1\]\.u_word\.u_macro /,/;/{
  /\.A_BIST_ADDR({/,/})/c\
    .A_BIST_ADDR({\\u_mbist.bist_addr[0] , \\u_mbist.bist_addr[7] , \\u_mbist.bist_addr[6] , \\u_mbist.bist_addr[5] , \\u_mbist.bist_addr[4] , \\u_mbist.bist_addr[3] , \\u_mbist.bist_addr[2] , \\u_mbist.bist_addr[1] , \\u_mbist.bist_addr[8] }),
}
