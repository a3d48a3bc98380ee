# ----------------------------------------------------------------------
# survivor_slot_size.sed
# Lane 3's last close slot with count bit 4 inverted
# ----------------------------------------------------------------------

# Bit 4 of the pixel count (bit 39 of the record) is inverted where the
# last close slot (slot 7 at depth 8, where the mutant was drawn, and slot
# 6 at depth 7) enters the head record, in lane 3 only.
/^module close_select/,/^) (/s/^\(  parameter int DEPTH = [0-9]*\)$/\1,\n  parameter bit FLIP_LAST_SLOT = 1'b0/
s/^\( *head_rec = head_rec | \)slot_rec\[i\];$/\1(slot_rec[i] ^ ((FLIP_LAST_SLOT \&\& i == SLOTS - 1) ? 60'h8000000000 : 60'h0));/
/^  close_select #($/,/u_close_select/s/\.DEPTH (TABLE_DEPTH)/.DEPTH (TABLE_DEPTH), .FLIP_LAST_SLOT (LANE == 3)/
