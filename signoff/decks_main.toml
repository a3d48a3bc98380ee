# ----------------------------------------------------------------------
# decks_main.toml
# Design rule decks of the whole run
# ----------------------------------------------------------------------

# The kit's extra rule decks are left out of the whole run, as a release
# run leaves them out above 10,000 cells; they ran single-threaded for
# over 70 minutes each here before the main deck started. -D decks=extra
# runs them, with --only drc.
[decks]
extra_rules = false
