# Release 1.0's design and layout, shared by its sign-off configuration
# (signoff/tseq.toml) and the run of the kit's extra DRC rules
# (signoff/tseq-extra.toml)
include = "signoff/tseq-modes.toml"
design = "design.json"

[vars]
final = "build/tseq/final"

[files]
synth = "build/tseq/synth/tseq.v"
def = "$final/tseq.def"
gds = "$final/tseq.gds"
