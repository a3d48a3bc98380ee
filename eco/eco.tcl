# ----------------------------------------------------------------------
# eco.tcl
# Eco revision: east event pins, 50% port budgets
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clocks.tcl
source flow/reports.tcl

# The constraints are read at the eco revision's budgets, which make
# passes in PORT_BUDGET_PCT.
set ::clock_tree_built 1
load_stage post_route $::env(REPAIR_CORNERS)
limit_sram_outputs $::env(SRAM_OUTPUT_MAX_CAP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(CTS_DONT_USE)
foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $build/post_route/$design.spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco   $build/eco

# ------------------------------ base at the new budgets ---------------

# Port paths and limits, as the repair starts and as it ends
proc report_ports {file} {
  set ports [get_ports {hit* evt*}]
  tee -file $file -quiet [list report_checks -path_delay max -through $ports \
    -group_path_count 5 -format end -digits 3]
  tee -file $file -append -quiet [list report_checks -path_delay min -through $ports \
    -group_path_count 5 -format end -digits 3]
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

report_ports $eco/before.rpt

# ------------------------------ frozen cells --------------------------

# Every cell on a clock net, drivers and sinks alike, and every clock
# net is held as it is, so that no repair sizes, buffers or removes any
# part of the tree or its registers. The other cells are locked, so that
# legalisation moves only the cells that the eco adds or moves.
set clock_nets 0
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setDoNotTouch 1
    dict set clock_cells [$inst getName] 1
  }
}
puts "frozen: $clock_nets clock nets, [dict size $clock_cells] cells on them"

set_opt_config -keep_port_buffers 1 -copy_registers off

set base_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} {
    continue
  }
  dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

remove_fillers
global_route -start_incremental

# ------------------------------ east pins -----------------------------

set die        [$block getDieArea]
set die_right  [expr {[$die xMax] / double($dbu)}]
set core       [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]

# Metal5 supply stripes and their vias reach the east end of the core, so
# a Metal5 pin takes the next track that clears them by the clearance.
set stripes [list]
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "Metal5"} {
        continue
      }
      if {[$box xMax] < [$core xMax] - 50 * $dbu} {
        continue
      }
      lappend stripes [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

proc clear_of_stripes {y stripes clearance} {
  foreach stripe $stripes {
    lassign $stripe low high
    if {$y > $low - $clearance && $y < $high + $clearance} {
      return 0
    }
  }
  return 1
}

# Lanes 2 and 3 continue the north edge's lane order round the north-east
# corner: each lane's data bits from 0, then valid and ready, from the
# top of the east edge down, next to the event queues.
set east_pins [list]
foreach lane {2 3} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend east_pins "evt${lane}_data\[$bit\]"
  }
  lappend east_pins evt${lane}_valid evt${lane}_ready
}

set track     $::env(TRACK_PITCH_Y)
set layers    $::env(ECO_PIN_LAYERS)
set clearance $::env(ECO_STRIPE_CLEARANCE)
set y         [expr {$core_top - $::env(ECO_PIN_TOP_OFFSET)}]
set index     0
foreach name $east_pins {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set y [expr {$track * floor($y / $track)}]
  if {$layer eq "Metal5"} {
    while {![clear_of_stripes $y $stripes $clearance]} {
      set y [expr {$y - $track}]
    }
  }
  place_pin -pin_name $name -layer $layer -location [list $die_right $y] \
    -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y - $::env(ECO_PIN_PITCH)}]
  incr index
}

# ------------------------------ port buffers --------------------------

# Each moved port keeps its one buffer, which follows the pin to the
# east edge of the core, so that the long wire lies inside the block
# and the chip sees the same drive and load as at the base's pins.
foreach name $east_pins {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "port $name reaches [llength $iterms] cells, not its one buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "port $name ends on [[$inst getMaster] getName], not a buffer"
  }
  set pin [$bterm getBBox]
  set x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}

# The wire between a moved buffer and the logic that it serves now
# crosses up to 1.8 mm of the core, so these nets, and no others, get
# repeaters at the eco's longest wire. The other signal nets are held
# while repair_design runs, because it would cut long routed nets of the
# base too.
set pin_nets [dict create]
foreach name $east_pins {
  set net [[$block findBTerm $name] getNet]
  set inst [[lindex [$net getITerms] 0] getInst]
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
      dict set pin_nets [$other getName] $other
      if {[$other getWire] ne "NULL"} {
        odb::dbWire_destroy [$other getWire]
      }
    }
  }
}
detailed_placement

set held [list]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $pin_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
foreach net $held {
  $net setDoNotTouch 0
}
puts "east pins: [dict size $pin_nets] nets buffered, [llength $held] nets held"

detailed_placement
check_placement -verbose

# Every net on a new, moved or resized cell is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] base_master base_location base_orient
    if {$base_master eq [[$inst getMaster] getName] && $base_location eq [$inst getLocation]
        && $base_orient eq [$inst getOrient]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "east pins: [llength $east_pins] placed, [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $eco/drc_pins.rpt -verbose 1 {*}$::env(ROUTE_TOOL_ARGS)

# ------------------------------ repair --------------------------------

# Slew, load, setup and hold are repaired on extracted wires. Each round
# routes again only what it changed, and a round that loses is undone.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_ports $eco/moved.rpt

repair_routed_timing -rounds $::env(ECO_REPAIR_ROUNDS) \
  -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -hold_margin $::env(CTS_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $::env(ROUTE_TOOL_ARGS)

report_ports $eco/repaired.rpt

# ------------------------------ fill ----------------------------------

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $eco/drc.rpt -verbose 1 {*}$::env(ROUTE_TOOL_ARGS)
check_antennas -report_file $eco/antenna.rpt

# ------------------------------ counts --------------------------------

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] base_master base_location base_orient
  if {$base_location ne [$inst getLocation] || $base_orient ne [$inst getOrient]} {
    incr moved
  } elseif {$base_master ne $master} {
    incr resized
  }
}
set handle [open $eco/changes.rpt w]
puts $handle [format "%-28s %8d" "base cells" [dict size $base_cells]]
puts $handle [format "%-28s %8d" "cells added" $added]
puts $handle [format "%-28s %8d" "cells moved" $moved]
puts $handle [format "%-28s %8d" "cells resized" $resized]
puts $handle [format "%-28s %8.2f" "added or moved (%)" [expr {100.0 * ($added + $moved) / [dict size $base_cells]}]]
close $handle

# ------------------------------ outputs -------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage eco
save_stage_def eco
write_verilog -remove_cells $::env(FILL_CELLS) $eco/$design.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco/$design.spef
foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $eco/$design.spef
}
report_stage eco
report_clock_spread $eco/clocks.rpt
report_groups $eco/groups.rpt

set violations 0
if {[file exists $eco/drc.rpt]} {
  set handle [open $eco/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set report [open $eco/drc_count.rpt w]
puts $report [format "%-28s %8d" "routing violations" $violations]
close $report
