# The kit's extra DRC rules on the derivative's layout, run apart from
# sign-off since they take most of an hour on one core at this size:
#   signoff run signoff/tseq-d512-extra.toml --only drc --out build/signoff/tseq-d512-extra
include = "signoff/tseq-d512-layout.toml"
name = "tseq-d512-extra"

[decks]
extra_rules = true
