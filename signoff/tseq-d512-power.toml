# Workload power and static drop of the 512-group derivative at a corner
# other than the typical one, which signoff/tseq-d512.toml uses. For the
# record only: run with --only power,ir; the derivative's sign-off is
# tseq-d512.toml.
#   make d512-power-corners, or signoff run signoff/tseq-d512-power.toml --only power,ir -D power_corner=fast_1p32V_m40C
include = "signoff/tseq-d512-layout.toml"
name = "tseq-d512-power-$power_corner"

[vars]
power_corner = "slow_1p08V_125C"

[power]
corner = "$power_corner"
