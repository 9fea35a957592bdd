# Workload power and static drop of the 156.25 MHz grade at a corner other
# than the typical one, which signoff/tseq-156.toml uses. For the record
# only: run with --only power,ir; the grade's sign-off is tseq-156.toml.
#   make power-corners, or signoff run signoff/tseq-156-power.toml --only power,ir -D power_corner=fast_1p32V_m40C
include = "signoff/tseq-156-layout.toml"
name = "tseq-156-power-$power_corner"

[vars]
power_corner = "slow_1p08V_125C"

[power]
corner = "$power_corner"
