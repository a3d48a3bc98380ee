# ----------------------------------------------------------------------
# survivor_flush_lane_two.sed
# Read flush synchronizer of lane 2 never reset
# ----------------------------------------------------------------------

# The event queue's read-side flush synchronizer loses its reset and only
# samples the core reset state. Only the queue of lane 2 gets the change.
/^module event_queue ($/s/^module event_queue ($/module event_queue #(\n  parameter bit FLUSH_UNRESET = 1'b0\n) (/
/u_read_flush_sync (/,/);/s/\.rst_n (rst_evt_n)/.rst_n (FLUSH_UNRESET ? 1'b1 : rst_evt_n)/
s/^  event_queue u_event_queue ($/  event_queue #(\n    .FLUSH_UNRESET (LANE == 2)\n  ) u_event_queue (/
