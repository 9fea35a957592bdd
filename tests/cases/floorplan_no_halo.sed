# fails: halos
# Capture word 0 without its halo
/g_word\\\[0\\\]\.u_word\.u_macro RM_IHPSG13/s/ + HALO [0-9 ]*//
