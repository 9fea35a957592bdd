# fails: fail bit 3 set: map lane 3
# Map lane 3 takes the copy of its SRAM model with a stuck bit
s/^\( *\)RM_IHPSG13_1P_256x64_c2_bm_bist \(\\g_lane\[3\]\.u_lane\.u_sram\.u_macro \)/\1RM_IHPSG13_1P_256x64_c2_bm_bist_stuck \2/
