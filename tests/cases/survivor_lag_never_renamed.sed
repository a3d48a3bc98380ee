# ----------------------------------------------------------------------
# survivor_lag_never_renamed.sed
# Lag rename compare stuck at 0
# ----------------------------------------------------------------------

# The entry compare of the lag register's rename reads as 0, so lag keeps
# an entry that a merge or an eviction has emptied. Every table gets the
# change. Unlike survivor 3 this shows at the ports, and the proof must
# refuse it.
s/^\( *assign lag_renamed *= \)renamed(lag, victim_valid, victim, do_evict, member_low);$/\1lag;/
