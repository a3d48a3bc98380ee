# ----------------------------------------------------------------------
# loop_timing.tcl
# Grow loop timing at placement with the sign-off derate
# ----------------------------------------------------------------------

source flow/common.tcl

# Timed as sign-off's functional mode at the slow corner, with scan enable
# and test mode held low, the clock uncertainty of the constraints and
# ideal clocks, since the tree is not yet built. The timer's derate left
# these placed paths unchanged when tried, so the 5% on-chip variation of
# sign-off is applied below by scaling each path's data arrival, with the
# launch clock at zero.
set ::env(TEST_PINS_FREE) 0

load_stage place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set derate [expr {1.0 + $::env(LOOP_DERATE_PCT) / 100.0}]

# ------------------------------ reports -------------------------------

set folder $::build/loop_timing
file mkdir $folder

set table_pins [get_pins -hierarchical *u_cluster_table*/D]
set report [open $folder/summary.rpt w]
puts $report [format "%-44s %10s" figure value]
puts $report [format "%-44s %10.3f" "worst setup slack, block (ns)" [sta::worst_slack -max]]

# The 50 worst paths into the tables, with their data arrival scaled
set worst_derated 1e9
foreach path [find_timing_paths -path_delay max -to $table_pins -group_path_count 50 -endpoint_path_count 1] {
  set arrival  [get_property $path arrival]
  set required [get_property $path required]
  set derated  [expr {$required - $arrival * $derate}]
  if {$derated < $worst_derated} {
    set worst_derated $derated
  }
}
set paths [find_timing_paths -path_delay max -to $table_pins -group_path_count 1]
puts $report [format "%-44s %10.3f" "worst setup slack into the tables (ns)" [get_property [lindex $paths 0] slack]]
puts $report [format "%-44s %10.3f" "same, data arrival scaled by the derate (ns)" $worst_derated]
close $report

report_checks -path_delay max -to $table_pins -group_path_count 3 -digits 3 > $folder/paths.rpt
