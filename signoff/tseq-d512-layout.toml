# The 512-group capture derivative: release 1.1's function at 7.0 ns with
# the capture buffer on 512-word macros, laid out on its own outline.
# Shared by its sign-off configuration (signoff/tseq-d512.toml) and any
# other run on the same layout.
include = ["signoff/tseq-d512.limits.toml", "signoff/tseq-rules.toml"]
design = "design-d512.json"

[vars]
final = "build/d512/final"

[files]
synth = "build/d512/synth/tseq.v"
def = "$final/tseq.def"
gds = "$final/tseq.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tseq_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tseq_bist.sdc"]
