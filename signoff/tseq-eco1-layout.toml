# ECO 1 (release 1.1): the two-cycle trigger pulse, made in metal alone on
# release 1.0's final layout. Shared by its sign-off configuration
# (signoff/tseq-eco1.toml) and the run of the kit's extra DRC rules
# (signoff/tseq-eco1-extra.toml).
include = "signoff/tseq-modes.toml"
design = "eco/tseq-eco1.json"

[vars]
final = "build/eco1/final"

[files]
synth = "build/eco1/synth/tseq.v"
def = "$final/tseq.def"
gds = "$final/tseq.gds"

[frozen]
start = "build/tseq/final/tseq.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO: every cell, its place and the fill on the base layers stay, and so do the pins, the outline, the clock tree and the top supply grid"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
