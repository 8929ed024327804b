include = "signoff/cutworm_tx.design.toml"

# The extra rules of the kit's deck are left out, as a release run of a
# design over 10,000 cells does; the main rules, the density rules after
# fill and LVS run in full. signoff/cutworm_tx_drc.toml runs the whole deck.
[decks]
extra_rules = false
