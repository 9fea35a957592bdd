include = "signoff/tseq.limits.toml"
design = "design.json"

[files]
synth = "build/tseq/synth/tseq.v"
def = "build/tseq/final/tseq.def"
gds = "build/tseq/final/tseq.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tseq_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tseq_bist.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from the core clock to the ring clock"
