# ----------------------------------------------------------------------
# decks_extra.toml
# Design rule decks with the kit's extra rules
# ----------------------------------------------------------------------

[decks]
extra_rules = true
