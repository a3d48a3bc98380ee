# ----------------------------------------------------------------------
# sizes.tcl
# Synthesis of anise_evc with every unit kept
# ----------------------------------------------------------------------

# Libraries, constraints, register policy and effort are those of
# synth.tcl, so that the units add up to nearly the flow's flat netlist.
set out_dir $::env(SIZES_DIR)
set top     $::env(DESIGN_TOP)

set_thread_count $::env(FLOW_THREADS)

# ------------------------------ libraries -----------------------------

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ------------------------------ design --------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each unit keeps the ports of its text and is built where it stands,
# with the timing of the whole block. Under -across, cells moved over the
# borders (the reply merge kept 3 of its 75 cells), so the units no
# longer matched their RTL.
set_keep_hierarchy -all -in_place

read_rtl -top $top -parameter TABLE_DEPTH=$::env(TABLE_DEPTH) {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# ------------------------------ build ---------------------------------

synthesize -effort high

# ------------------------------ outputs -------------------------------

write_netlist $out_dir/$top.v
report_cell_usage
report_design_area
report_wns
report_tns
