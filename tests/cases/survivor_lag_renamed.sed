# ----------------------------------------------------------------------
# survivor_lag_renamed.sed
# Lag register renamed on every merge or eviction
# ----------------------------------------------------------------------

# The lag register takes the merge target, or is emptied by an eviction,
# whatever entry it names. Every lane gets the change.
s/^\( *assign lag_renamed *= \)renamed(lag, victim_valid, victim, do_evict, member_low);$/\1(lag.valid \&\& victim_valid) ? {!do_evict, member_low} : lag;/
