# The modes at release 1.0's 7.0 ns core clock, shared by release 1.0's
# layout (signoff/tseq-layout.toml) and ECO 1 (signoff/tseq-eco1.toml)
include = "signoff/tseq-common.toml"

[[mode]]
name = "func"
sdc = ["constraints/tseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tseq_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tseq_bist.sdc"]
