# ----------------------------------------------------------------------
# survivor_close_step.sed
# Early closes given another step
# ----------------------------------------------------------------------

# Bit 0 of the early step's constant inverted (1 to 0 in the RTL where the
# mutant was drawn, when early closes were step 1 and the repair's step
# 0; 2 to 3 since the frame-end pixel's own entry became step 0), so that
# a word's early closes and its eviction sort with the steps next to
# theirs by the age of their last pixels alone.
s/^\( *close_step\[e\] = \)2'd2;$/\12'd3;/
