# fails: capture word 2: address 256 not both written and read
# Capture word 2 has self-test address bit 8 tied low, so it is tested twice
# over its lower half and never above address 255.
/^ *RM_IHPSG13_1P_512x64_c2_bm_bist \\u_capture\.g_word\[2\]\.u_word\.u_macro /,/;/s/\.A_BIST_ADDR({[^,]*,/.A_BIST_ADDR({1'b0,/
