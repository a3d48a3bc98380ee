# ----------------------------------------------------------------------
# post_route.tcl
# Scripted ECO of the last misses on the routed block
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
load_stage route $::env(REPAIR_CORNERS)
limit_sram_outputs $::env(SRAM_OUTPUT_MAX_CAP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(CTS_DONT_USE)

foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $build/route/$design.spef
}

set block [ord::get_db_block]

# ------------------------------ misses before -------------------------

tee -file $build/post_route/before.rpt -quiet {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set handle [open $build/post_route/before.rpt a]
puts $handle [format "setup worst slack (ns) %8.3f" [sta::worst_slack -max]]
puts $handle [format "hold worst slack (ns)  %8.3f" [sta::worst_slack -min]]
close $handle

# ------------------------------ repair --------------------------------

# Every cell that stands now is locked, so that legalisation moves only
# the cells that the repair adds or resizes.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# Nets on a new or resized cell lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "post-route repair: [dict size $touched] nets to route again"
global_route -end_incremental

# ------------------------------ routes --------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -output_drc $build/post_route/drc.rpt -verbose 1 {*}$::env(ROUTE_TOOL_ARGS)
check_antennas -report_file $build/post_route/antenna.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage post_route
save_stage_def post_route

# ------------------------------ reports -------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/post_route/$design.spef
foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $build/post_route/$design.spef
}
source flow/reports.tcl
report_stage post_route
report_clock_spread $build/post_route/clocks.rpt
report_groups $build/post_route/groups.rpt

set violations 0
if {[file exists $build/post_route/drc.rpt]} {
  set handle [open $build/post_route/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set report [open $build/post_route/drc_count.rpt w]
puts $report [format "%-28s %8d" "routing violations" $violations]
puts $report [format "%-28s %8d" "nets routed again" [dict size $touched]]
close $report
