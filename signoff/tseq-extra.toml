# The kit's extra DRC rules on the block's layout, run apart from sign-off
# since they take over an hour on one core at this size:
#   signoff run signoff/tseq-extra.toml --only drc --out build/signoff/tseq-extra
include = "signoff/tseq-layout.toml"
name = "tseq-extra"

[decks]
extra_rules = true
