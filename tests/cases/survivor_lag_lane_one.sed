# ----------------------------------------------------------------------
# survivor_lag_lane_one.sed
# Lag rename compare stuck at 1 in lane 1
# ----------------------------------------------------------------------

# The entry compare of the lag register's rename reads as 1, so lag takes
# the merge target, or is emptied by an eviction, whatever entry it
# names. Only the table of lane 1 gets the change.
/^module cluster_table$/,/^) ($/s/^\(  parameter int DEPTH = 8\)$/\1,\n  parameter bit LAG_ANY_ENTRY = 1'b0/
s/^\( *assign lag_renamed *= \)renamed(lag, victim_valid, victim, do_evict, member_low);$/\1LAG_ANY_ENTRY ? ((lag.valid \&\& victim_valid) ? {!do_evict, member_low} : lag)\n                            : renamed(lag, victim_valid, victim, do_evict, member_low);/
/^  cluster_table #($/,/u_cluster_table/s/\.DEPTH (TABLE_DEPTH)/.DEPTH (TABLE_DEPTH), .LAG_ANY_ENTRY (LANE == 1)/
