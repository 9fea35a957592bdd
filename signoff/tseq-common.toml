# Everything that the block's runs share: release 1.0's layout and the ECO
# layouts at 7.0 ns (signoff/tseq-modes.toml) and the 156.25 MHz grade
# (signoff/tseq-156.toml)
include = ["signoff/tseq.limits.toml", "signoff/tseq-rules.toml"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
