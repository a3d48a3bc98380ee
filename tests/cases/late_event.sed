# ----------------------------------------------------------------------
# late_event.sed
# Lookup that presents every event one cycle late
# ----------------------------------------------------------------------

# A fresh event is never offered from the lookup's last stage: it always
# goes into the held queue first and leaves from there a cycle later.
s/^  assign ev_valid = held_any | valid_3_q;$/  assign ev_valid = held_any;/
