# ----------------------------------------------------------------------
# congestion_grid.tcl
# Gcell usage and net lengths of the global route
# ----------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

set odb    $::env(CONGESTION_ODB)
set folder $::env(CONGESTION_DIR)

foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $odb] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$odb holds no gcell grid"
}

# ------------------------------ gcells --------------------------------

# The database keeps each gcell's raw track count as its capacity and
# counts the tracks taken by blockages and by the layer adjustments as
# usage, so a gcell is over capacity here exactly where the router's
# congestion report finds it over its adjusted capacity.
set low  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set columns [$grid getGridX]
set rows    [$grid getGridY]
set table   [open $folder/gcells.txt w]
puts $table "# Written by scripts/congestion_grid.tcl from $odb"
puts $table "grid_x $columns"
puts $table "grid_y $rows"
set over [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
    continue
  }
  set name [$layer getName]
  for {set x 0} {$x < [llength $columns]} {incr x} {
    for {set y 0} {$y < [llength $rows]} {incr y} {
      set capacity [expr {int([$grid getCapacity $layer $x $y])}]
      set usage    [expr {int([$grid getUsage $layer $x $y])}]
      if {$capacity == 0 && $usage == 0} {
        continue
      }
      puts $table "$name $x $y $capacity $usage"
      if {$usage > $capacity} {
        dict incr over $name
      }
    }
  }
}
close $table
set counts [lmap {name count} $over { format "%s %d" $name $count }]
puts "gcell grid: [llength $columns] x [llength $rows]; gcells over capacity by layer: [join $counts {, }]"

# ------------------------------ net lengths ---------------------------

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getGuides]] > 0} {
    lappend signal_nets [$net getName]
  }
}
if {[llength $signal_nets] == 0} {
  error "$odb holds no global routes"
}
report_wire_length -net [get_nets $signal_nets] -global_route -file $folder/global_length.txt
puts "global route lengths: [llength $signal_nets] nets"
