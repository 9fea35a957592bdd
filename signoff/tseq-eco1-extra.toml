# The kit's extra DRC rules on ECO 1's layout, run apart from sign-off
# since they take most of an hour on one core at this size:
#   signoff run signoff/tseq-eco1-extra.toml --only drc --out build/signoff/tseq-eco1-extra
include = "signoff/tseq-eco1-layout.toml"
name = "tseq-eco1-extra"

[decks]
extra_rules = true
