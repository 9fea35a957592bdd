# Sign-off configuration of ECO 1 (release 1.1)
include = "signoff/tseq-eco1-layout.toml"
name = "tseq-eco1"

# The kit's extra rules run on one core for most of an hour at this size; a
# release run leaves them out as well. signoff/tseq-eco1-extra.toml runs them.
[decks]
extra_rules = false
