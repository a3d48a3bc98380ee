# ----------------------------------------------------------------------
# survivor_slot_size.sed
# Lane 3 close slot 7 with count bit 4 inverted
# ----------------------------------------------------------------------

# Bit 4 of the pixel count (bit 39 of the record) is inverted where close
# slot 7 enters the head record, in lane 3 only.
/^module close_select/,/^) (/s/^\(  parameter int DEPTH = 8\)$/\1,\n  parameter bit FLIP_SLOT_7 = 1'b0/
s/^\( *head_rec = head_rec | \)slot_rec\[i\];$/\1(slot_rec[i] ^ ((FLIP_SLOT_7 \&\& i == 7) ? 60'h8000000000 : 60'h0));/
/^  close_select #($/,/u_close_select/s/\.DEPTH (TABLE_DEPTH)/.DEPTH (TABLE_DEPTH), .FLIP_SLOT_7 (LANE == 3)/
