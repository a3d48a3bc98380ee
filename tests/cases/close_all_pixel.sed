# ----------------------------------------------------------------------
# close_all_pixel.sed
# Hit input whose close-all operation keeps the pixel
# ----------------------------------------------------------------------

# A row jump's close-all operation takes the jumping word's pixel bit,
# which the cluster table's close_all_alone assertion must refuse.
s/^\( *\)prefix_op\.close_all_before = 1'b1;$/&\n\1prefix_op.pixel            = pixel;/
