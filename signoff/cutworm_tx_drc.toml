# The final layout against the kit's whole DRC deck, extra rules included
include = "signoff/cutworm_tx.design.toml"

[decks]
extra_rules = true
