# ----------------------------------------------------------------------
# decks_extra.toml
# Design rule decks with the kit's extra rules
# ----------------------------------------------------------------------

# The extra deck runs flat on one core and did not end within sign-off's
# time-out of 180 minutes on either revision of release 1.1. A patience
# of 6 lets each tool of this variant run for twice that (the check may
# run six hours); it is used with --only drc alone.
patience = 6

[decks]
extra_rules = true
