# ----------------------------------------------------------------------
# merge_limit.sed
# Crossbar whose queue entries stop merging at 254
# ----------------------------------------------------------------------

# A queue entry counts as full one update early, which the lockstep run
# against the release RTL must refuse.
s/(entry_inc\[i\] != '1)/(entry_inc[i] != 8'd254)/
