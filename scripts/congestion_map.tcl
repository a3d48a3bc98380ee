# ----------------------------------------------------------------------
# congestion_map.tcl
# Picture of the global route's congestion
# ----------------------------------------------------------------------

# The picture is drawn from the stage's DEF, because the layout tool
# draws none and its database is not OpenROAD's. The gcell usage that
# the DEF lacks is put back from congestion_grid.tcl's table.
set folder $::env(CONGESTION_DIR)
set table  $folder/gcells.txt

foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(CONGESTION_DEF) $table] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set tech [ord::get_db_tech]
set grid [[ord::get_db_block] getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(CONGESTION_DEF) has no GCELLGRID"
}

# ------------------------------ gcell usage ---------------------------

set handle [open $table]
set gcells 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line]
  switch -- [lindex $fields 0] {
    grid_x {
      if {[lrange $fields 1 end] ne [$grid getGridX]} {
        error "the table's gcell columns differ from those of the DEF"
      }
    }
    grid_y {
      if {[lrange $fields 1 end] ne [$grid getGridY]} {
        error "the table's gcell rows differ from those of the DEF"
      }
    }
    default {
      if {[llength $fields] != 5} {
        error "unread line in $table: $line"
      }
      lassign $fields name x y capacity usage
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "unknown layer in $table: $line"
      }
      $grid setCapacity $layer $x $y $capacity
      $grid setUsage $layer $x $y $usage
      incr gcells
    }
  }
}
close $handle
if {$gcells == 0} {
  error "no gcells in $table"
}
puts "gcell layers read: $gcells"

# ------------------------------ picture -------------------------------

# Below 95% a gcell is left clear, and the scale runs past 100% so that
# a gcell over capacity stands out from the macros, whose blocked tracks
# count as full.
gui::set_heatmap Routing Direction $::env(CONGESTION_DIRECTION)
gui::set_heatmap Routing DisplayMin 95
gui::set_heatmap Routing DisplayMax 112
gui::set_heatmap Routing ShowLegend 1

set area {}
if {[llength $::env(CONGESTION_AREA)] == 4} {
  set area [list -area $::env(CONGESTION_AREA)]
}
save_image {*}$area -width $::env(CONGESTION_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $folder/$::env(DESIGN_TOP)_congestion.png
