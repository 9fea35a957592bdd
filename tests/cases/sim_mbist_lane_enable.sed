# fails: map lane 6: A_MEN not low in
# Map lane 6 has its functional enable tied high, whatever the sequencer
# state. An access still needs A_WEN or A_REN, so the self-test and the map
# reads after it pass, and only the enable check can fail.
/^ *RM_IHPSG13_1P_256x64_c2_bm_bist \\g_lane\[6\]\.u_lane\.u_sram\.u_macro /,/;/s/\.A_MEN([^)]*)/.A_MEN(1'b1)/
