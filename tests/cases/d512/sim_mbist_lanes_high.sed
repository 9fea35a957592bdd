# fails: accesses where the capture macros' address is 256 or above
# The lanes take the capture macros' self-test enables, so they are enabled
# at addresses 256 to 511 too, where their 8-bit address wraps to 0 to 255.
/^ *RM_IHPSG13_1P_256x64_c2_bm_bist \\g_lane\[[0-7]\]\.u_lane\.u_sram\.u_macro /,/;/{
  s/\.A_BIST_MEN([^)]*)/.A_BIST_MEN(\\u_mbist.bist_men )/
  s/\.A_BIST_WEN([^)]*)/.A_BIST_WEN(\\u_mbist.bist_wen )/
  s/\.A_BIST_REN([^)]*)/.A_BIST_REN(\\u_mbist.bist_ren )/
}
