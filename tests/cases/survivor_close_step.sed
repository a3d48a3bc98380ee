# ----------------------------------------------------------------------
# survivor_close_step.sed
# Early closes given the repair's step
# ----------------------------------------------------------------------

# Bit 0 of the early step's constant inverted, so that a word's early
# closes sort with its repair's closes by entry number alone.
s/^\( *close_step\[e\] = \)2'd1;$/\12'd0;/
