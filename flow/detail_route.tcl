# ----------------------------------------------------------------------
# detail_route.tcl
# Fill, detailed routes and extracted timing
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
load_stage groute $::env(REPAIR_CORNERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Wire estimates by the extraction rules
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}

# ------------------------------ fill ----------------------------------

# Fillers go in before routing, so that the router works round them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------ routes --------------------------------

set_global_routing_layer_adjustment Metal2 $::env(GROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GROUTE_ADJUST_UPPER)
global_route

proc route_violations {} {
  set file $::build/route/drc.rpt
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

detailed_route -output_drc $build/route/drc.rpt -verbose 1 {*}$::env(ROUTE_TOOL_ARGS)

# A second call goes on from the first one's wires. The first call once
# stopped with one spacing violation at the mouth of an SRAM channel and
# without its antenna repair, and a second call closed both.
if {[route_violations] > 0} {
  detailed_route -output_drc $build/route/drc.rpt -verbose 1 {*}$::env(ROUTE_TOOL_ARGS)
}

check_placement -verbose
check_antennas -report_file $build/route/antenna.rpt

# ------------------------------ reports -------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/route/$design.spef
foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $build/route/$design.spef
}
source flow/reports.tcl
report_stage route
report_clock_spread $build/route/clocks.rpt
report_groups $build/route/groups.rpt

set report [open $build/route/drc_count.rpt w]
puts $report [format "%-28s %8d" "routing violations" [route_violations]]
close $report

save_stage route
save_stage_def route
