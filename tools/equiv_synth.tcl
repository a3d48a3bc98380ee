# ----------------------------------------------------------------------
# equiv_synth.tcl
# Synthesis for the proof of the size change
# ----------------------------------------------------------------------

set out_dir $::env(EQUIV_SYNTH_DIR)
set top     $::env(DESIGN_TOP)

set_thread_count $::env(FLOW_THREADS)

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers one to one with the source, as in the flow. With a list, each
# register takes the listed name of a wire that copies it, so that the
# slots and entries of hist_xbar keep the array element names of the RTL
# at commit 1e86df7.
if {[info exists ::env(EQUIV_SYNTH_LIKE)] && $::env(EQUIV_SYNTH_LIKE) ne ""} {
  set_register_policy -like $::env(EQUIV_SYNTH_LIKE) keep
} else {
  set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter TABLE_DEPTH=$::env(TABLE_DEPTH) {*}$::env(EQUIV_SYNTH_RTL)
link_design $top

# No constraints: the netlist serves the proof alone and is built for area.
synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
