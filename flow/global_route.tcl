# ----------------------------------------------------------------------
# global_route.tcl
# SRAM antenna cells, global routes and repair
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clocks.tcl

# Read with the tree built, so that the port budgets count from the
# mean clock arrival.
set ::clock_tree_built 1
load_stage cts $::env(REPAIR_CORNERS)
limit_sram_outputs $::env(SRAM_OUTPUT_MAX_CAP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Wire estimates by the extraction rules
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(CTS_DONT_USE)

# ------------------------------ SRAM antenna cells --------------------

# The SRAM views carry no antenna areas, so the router cannot judge the
# nets that cross an SRAM's edge. A diode is placed by every SRAM input
# pin and by every gate input that an SRAM output drives.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
set tied   0

# A pin held by a tie cell needs no diode, because the tie cell's own
# diffusion stands beside the pin. A diode there only added a load, and
# repair then gave that load a tie cell of its own.
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] &&
        [string match $::env(TIE_CELLS) [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode sram_antenna_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[tied_net $net]} {
        incr tied
        continue
      }
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set location [[$load getInst] getLocation]
          add_diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
puts "SRAM antenna cells: $diodes, tied SRAM pins left without: $tied"

global_connect
detailed_placement
check_placement -verbose

# ------------------------------ global routes -------------------------

# Metal2 and Metal3 keep the most spare tracks for detailed routing,
# because cell pins and the SRAM pin edges crowd them.
set_global_routing_layer_adjustment Metal2 $::env(GROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GROUTE_ADJUST_UPPER)

# The router writes its congestion report only when edges overflow, so
# the report of an earlier run or call is removed before each call, and
# an empty report stands for none.
set congestion $build/groute/congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion

# ------------------------------ repair --------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
if {![file exists $congestion]} {
  close [open $congestion w]
}

check_placement -verbose
check_macros

# ------------------------------ reports -------------------------------

estimate_parasitics -global_routing
source flow/reports.tcl
report_stage groute
report_clock_spread $build/groute/clocks.rpt
report_groups $build/groute/groups.rpt
report_congestion $congestion $build/groute/overflow.rpt
check_antennas -report_file $build/groute/antenna.rpt

save_stage groute
save_stage_def groute
