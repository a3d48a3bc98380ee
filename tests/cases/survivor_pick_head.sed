# ----------------------------------------------------------------------
# survivor_pick_head.sed
# Crossbar head pick defaulting to entry 1 in lane 0
# ----------------------------------------------------------------------

# The head entry picked for a head of no bank (class 3) is 1 instead of
# 0, in lane 0 only.
s/^\( *pick_head    = \)'0;$/\1(l == 0) ? 2'd1 : 2'd0;/
