# ----------------------------------------------------------------------
# survivor_head_flipped.sed
# Crossbar head pick of a real bank inverted in lane 0
# ----------------------------------------------------------------------

# Bit 0 of the head entry picked for a head of banks 0 to 5 is inverted,
# in lane 0 only. Unlike survivor 19 this shows at the bank ports, and
# the proof must refuse it.
s/^\( *pick_head    = \)queue_head\[b\];$/\1queue_head[b] ^ 2'(l == 0);/
