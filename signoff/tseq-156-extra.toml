# The kit's extra DRC rules on the grade's layout, run apart from sign-off
# since they take most of an hour on one core at this size:
#   signoff run signoff/tseq-156-extra.toml --only drc --out build/signoff/tseq-156-extra
include = "signoff/tseq-156-layout.toml"
name = "tseq-156-extra"

[decks]
extra_rules = true
