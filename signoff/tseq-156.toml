# Sign-off configuration of the 156.25 MHz grade (release 2.0)
include = "signoff/tseq-156-layout.toml"
name = "tseq-156"

# The kit's extra rules run on one core for most of an hour at this size; a
# release run leaves them out as well. signoff/tseq-156-extra.toml runs them.
[decks]
extra_rules = false
