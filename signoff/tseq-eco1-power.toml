# Workload power and static drop of release 1.1 (ECO 1) at a corner other
# than the typical one, which signoff/tseq-eco1.toml uses. For the record
# only: run with --only power,ir; the release's sign-off is tseq-eco1.toml.
#   make power-corners, or signoff run signoff/tseq-eco1-power.toml --only power,ir -D power_corner=fast_1p32V_m40C
include = "signoff/tseq-eco1-layout.toml"
name = "tseq-eco1-power-$power_corner"

[vars]
power_corner = "slow_1p08V_125C"

[power]
corner = "$power_corner"
