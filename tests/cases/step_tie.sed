# ----------------------------------------------------------------------
# step_tie.sed
# Close order that ties two records of one batch
# ----------------------------------------------------------------------

# Records of one step written in the same cycle are no longer ordered by
# the age of their last pixels, so neither goes ahead of the other and
# both head the close order.
s/|| (write_step\[j\] == write_step\[i\] && close_older\[i\]\[j\]);/|| (write_step[j] == write_step[i] \&\& 1'b0);/
