# ----------------------------------------------------------------------
# step_tie.sed
# Close step that ties two records of one batch
# ----------------------------------------------------------------------

# An entry that closes early in a frame-end word gets the frame end's
# step, so its record ties with the frame-end slot of the same entry.
s/end else if (early\[e\] || do_evict) begin/end else if (!late_close[e] || do_evict) begin/
