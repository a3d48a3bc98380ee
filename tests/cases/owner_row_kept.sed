# ----------------------------------------------------------------------
# owner_row_kept.sed
# Cluster table that keeps stale reads after a pixel
# ----------------------------------------------------------------------

# Every element that stage B read is kept after the older word's commit,
# instead of emptying those that the older word's pixel passed.
s/^\( *cleared_next\[w\] *= \)do_commit && /\11'b0 \&\& /
