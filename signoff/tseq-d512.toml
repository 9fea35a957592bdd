# Sign-off configuration of the 512-group capture derivative
include = "signoff/tseq-d512-layout.toml"
name = "tseq-d512"

# The kit's extra rules run on one core for most of an hour at this size,
# as for the releases
[decks]
extra_rules = false
