# ----------------------------------------------------------------------
# owner_row_kept.sed
# Cluster table that keeps stale reads after a row end
# ----------------------------------------------------------------------

# Every element that stage B read is kept after the older word's row end,
# instead of only those up to the last_k that word started from.
s/^\( *kept_next\[w\] *= \)last_valid && .*;$/\11'b1;/
