# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, timing repair and legal placement
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clocks.tcl

load_stage place $::env(REPAIR_CORNERS)
limit_sram_outputs $::env(SRAM_OUTPUT_MAX_CAP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Wire estimates by the extraction rules
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(CTS_DONT_USE)

# ------------------------------ trees ---------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# are capped at 8 sinks and the root's long wire from the west pins is
# broken at a fixed distance.
estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  {*}$::env(CTS_TOOL_ARGS)

report_cts -out_file $build/cts/tree.rpt

# ------------------------------ constraints ---------------------------

# Port budgets count from the mean clock arrival once a tree stands, so
# the SDC is read again with the tree built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------ repair --------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# ------------------------------ reports -------------------------------

estimate_parasitics -placement
source flow/reports.tcl
report_stage cts
report_clock_spread $build/cts/clocks.rpt
report_groups $build/cts/groups.rpt

save_stage cts
save_stage_def cts
