# Sign-off configuration of tseq
include = "signoff/tseq-layout.toml"
name = "tseq"

# The kit's extra rules run on one core for over an hour at this size; a
# release run leaves them out as well. signoff/tseq-extra.toml runs them.
[decks]
extra_rules = false
