include = "signoff/cutworm_tx_eco.design.toml"

# The extra rules of the kit's deck are left out, as a release run of a
# design over 10,000 cells does; signoff/cutworm_tx_eco_drc.toml runs them.
[decks]
extra_rules = false
