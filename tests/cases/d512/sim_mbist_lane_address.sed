# fails: map lane 7: 0 accesses where the capture macros' address is 256 or above, 0 missed below it, 2560 at another address
# Lane 7 has self-test address bits 4 and 5 swapped. March C- on the swapped
# order still passes on a good macro, so only the lane's address check fails.
# Placement splits the bus into buffered nets, one a line, so the bus is
# written again from the self-test's address register.
/^ *RM_IHPSG13_1P_256x64_c2_bm_bist \\g_lane\[7\]\.u_lane\.u_sram\.u_macro /,/;/{
  /\.A_BIST_ADDR({/,/})/c\
    .A_BIST_ADDR({\\u_mbist.bist_addr[7] , \\u_mbist.bist_addr[6] , \\u_mbist.bist_addr[4] , \\u_mbist.bist_addr[5] , \\u_mbist.bist_addr[3] , \\u_mbist.bist_addr[2] , \\u_mbist.bist_addr[1] , \\u_mbist.bist_addr[0] }),
}
