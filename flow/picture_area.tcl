# ----------------------------------------------------------------------
# picture_area.tcl
# Picture of one area of a routed layout
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(PICTURE_STAGE)/$::env(DESIGN_TOP).def

# Supply wires are left out, so that the signal routes and pins show.
save_image -area $::env(PICTURE_AREA) -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)
