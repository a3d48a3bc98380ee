# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of anise_evc at the slow corner
# ----------------------------------------------------------------------

set out_dir $::env(SYNTH_DIR)
set top     $::env(DESIGN_TOP)

set_thread_count $::env(FLOW_THREADS)

# ------------------------------ libraries -----------------------------

# The standard cells come first because the first Liberty file sets the
# time unit. The macros' views follow.
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# No wire load model: wires are estimated from the layers.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ------------------------------ design --------------------------------

# Registers pair one to one with the source, so the sign-off register
# check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A unit synthesized alone has no TABLE_DEPTH, which then comes empty.
set parameters {}
if {$::env(TABLE_DEPTH) ne ""} {
  lappend parameters -parameter TABLE_DEPTH=$::env(TABLE_DEPTH)
}

read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# ------------------------------ build ---------------------------------

# High effort builds at medium too and keeps the better netlist. On this
# RTL it takes about a minute and gives some 3% fewer logic cells, which
# the size check counts.
synthesize -stages $out_dir/stages -effort high

# ------------------------------ outputs -------------------------------

write_netlist -flat $out_dir/$top.v
report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 5
