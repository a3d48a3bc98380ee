# ----------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------

source flow/common.tcl

load_stage pdn
check_constraints global
check_macros
check_supplies

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# ------------------------------ tie cells -----------------------------

# Synthesis leaves one tie cell of each kind for all tied pins, the SRAM
# pins and the resets of flops without one. Split before placement, the
# tie cells are placed with their loads, and the placer counts the area of
# those at the SRAM pins beside the bank pipelines in the channels, where
# repair would otherwise add them after placement.
foreach tie_pin $::env(TIE_PINS) {
  repair_tie_fanout $tie_pin
}

# ------------------------------ placement -----------------------------

global_placement -timing_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD_GLOBAL) -pad_right $::env(PLACE_PAD_GLOBAL)

check_macros

save_stage global
write_verilog $build/global/$design.v
