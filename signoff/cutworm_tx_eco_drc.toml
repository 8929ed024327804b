# The ECO's layout against the kit's whole DRC deck, extra rules included
include = "signoff/cutworm_tx_eco.design.toml"

[decks]
extra_rules = true
