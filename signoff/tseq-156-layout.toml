# The 156.25 MHz grade (release 2.0): release 1.1's function at a 6.4 ns
# core clock, laid out anew inside release 1.0's outline, pins and top
# supply grid. Shared by its sign-off configuration (signoff/tseq-156.toml)
# and the run of the kit's extra DRC rules (signoff/tseq-156-extra.toml).
include = "signoff/tseq-common.toml"
design = "design-156.json"

[vars]
final = "build/tseq156/final"

[files]
synth = "build/tseq156/synth/tseq.v"
def = "$final/tseq.def"
gds = "$final/tseq.gds"

[[mode]]
name = "func"
sdc = ["constraints/tseq156_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tseq_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tseq156_bist.sdc"]

[frozen]
start = "build/tseq/final/tseq.def"
keep = ["pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a drop-in for release 1.1: chip assembly places the grade where release 1.1 stands, so the pins, their order, the outline and the top supply grid with its taps are release 1.0's"

[[goal]]
figure = "period_ns"
max = 6.4
