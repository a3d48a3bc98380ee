# ----------------------------------------------------------------------
# survivor_order_bit.sed
# Lane 0's close slot 5 that never clears the order bits behind it
# ----------------------------------------------------------------------

# Where slot 5 takes a record and slot i does not, ahead[i][5] keeps its
# value in place of falling to 0, in lane 0 only: the clock gate enable of
# slot 5 stuck at 0 as the condition of that branch, as the mutant of the
# sign-off draw on release 1.3's RTL had it.
/^module close_select/,/^) (/s/^\(  parameter int DEPTH = [0-9]*\)$/\1,\n  parameter bit STALE_SLOT_5 = 1'b0/
s/^\( *\)end else if (write\[j\]) begin$/\1end else if (write[j] \&\& !(STALE_SLOT_5 \&\& j == 5)) begin/
/^  close_select #($/,/u_close_select/s/\.DEPTH (TABLE_DEPTH)/.DEPTH (TABLE_DEPTH), .STALE_SLOT_5 (LANE == 0)/
