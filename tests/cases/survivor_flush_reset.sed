# ----------------------------------------------------------------------
# survivor_flush_reset.sed
# Read-side flush synchronizer without its reset
# ----------------------------------------------------------------------

# The event queue's read-side flush synchronizer is never reset and only
# samples the core reset state. Every lane gets the change.
/u_read_flush_sync (/,/);/s/\.rst_n (rst_evt_n)/.rst_n (1'b1)/
