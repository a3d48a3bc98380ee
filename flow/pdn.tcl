# ----------------------------------------------------------------------
# pdn.tcl
# Power grid for the cells and the ten SRAMs
# ----------------------------------------------------------------------

source flow/common.tcl

read_kit
read_db $build/scan/$design.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------ supplies ------------------------------

# The array supply of each SRAM is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------ stripe positions ----------------------

# A turned SRAM has its supply pins as east-west bars on Metal4, in three
# bands across its width: VDD! by the pin edge, VDDARRAY! on the far
# side and VSS! throughout. The TopMetal1 stripes over a macro are placed
# from its own pin shapes so that each band is crossed.
proc pin_band {inst pin_name} {
  set transform [$inst getTransform]
  set low  ""
  set high ""
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal4"} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      # Only bars across the depth count, not the posts along the edges.
      if {[$rect dx] < [$rect dy]} {
        continue
      }
      if {$low eq "" || [$rect xMin] > $low} {
        set low [$rect xMin]
      }
      if {$high eq "" || [$rect xMax] < $high} {
        set high [$rect xMax]
      }
    }
  }
  return [list $low $high]
}

set core       [$block getCoreArea]
set width      [expr {round($::env(STRIPE_TM1_WIDTH) * $dbu)}]
set spacing    [expr {round($::env(MACRO_TM1_SPACING) * $dbu)}]
set clearance  [expr {round($::env(MACRO_HALO) * $dbu)}]
set half_pitch [expr {round($::env(STRIPE_TM1_PITCH) * $dbu / 2.0)}]
set grid_step  [[ord::get_db_tech] getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Each macro and its halo form a zone. The stripes of a zone end a few
# rows below its halo, where each joins one rail of its net, and the rows
# further south take stripes at the regular pitch. Carried down to the
# core's south edge, the zone's stripes stood 6 um apart with a via stack
# at every rail, and the gcells between them kept 11 of 17 vertical
# tracks.
set zones [list]
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
    [expr {[$box yMin] - $clearance - $::env(MACRO_STRIPE_ROWS) * $row_height}]]
}
set zones [lsort -integer -index 0 $zones]

# A stripe is given by its x, its net, the part of the core that it runs
# over (all, north or south) and, for a part, the y at which it ends.
set north_stripes [list]

# One VDD and one VSS stripe in the VDD! band, and two of each in the
# VDDARRAY! band, centred in each band.
foreach inst $macros {
  set box [$inst getBBox]
  set cut [expr {[$box yMin] - $clearance - $::env(MACRO_STRIPE_ROWS) * $row_height}]
  foreach {pin_name pairs} {VDD! 1 VDDARRAY! 2} {
    lassign [pin_band $inst $pin_name] low high
    set used [expr {2 * $pairs * $width + (2 * $pairs - 1) * $spacing}]
    if {$used > $high - $low} {
      error "the $pin_name band of [$inst getName] is too narrow for its stripes"
    }
    set left [expr {$low + ($high - $low - $used) / 2}]
    for {set stripe 0} {$stripe < 2 * $pairs} {incr stripe} {
      set net [lindex {VDD VSS} [expr {$stripe % 2}]]
      lappend north_stripes [list [expr {$left + $stripe * ($width + $spacing)}] $net north $cut]
    }
  }
}

# A gap between zones narrower than the stripe pitch is a bank channel.
# Its rows get one stripe of each net, a quarter of the channel in from
# either side, which end below its mouth like those of the macros.
set channels [list]
foreach west [lrange $zones 0 end-1] east [lrange $zones 1 end] {
  lassign $west west_low west_high west_cut
  lassign $east east_low east_high east_cut
  set gap [expr {$east_low - $west_high}]
  if {$gap <= 0 || $gap >= 2 * $half_pitch} {
    continue
  }
  set cut [expr {min($west_cut, $east_cut)}]
  lappend channels [list $west_high $east_low $cut]
  lappend north_stripes [list [expr {$west_high + $gap / 4 - $width / 2}] VDD north $cut]
  lappend north_stripes [list [expr {$east_low - $gap / 4 - $width / 2}] VSS north $cut]
}

# Elsewhere the stripes keep a regular pitch, VDD and VSS in turn. Below
# a zone or channel, a stripe of the net above that lies within a quarter
# pitch of the regular place, and that far from any other such stripe,
# runs on to the south edge. The feed points lie only on stripes longer
# than half the core, and with short stripes alone the rows below the
# banks dropped 3% in the flow's estimate. The other places below a zone
# get a stripe of their own, moved aside where it would come nearer to a
# stripe above than their spacing.
proc zone_cut {low high areas} {
  set cut ""
  foreach area $areas {
    lassign $area area_low area_high area_cut
    if {$high > $area_low && $low < $area_high && ($cut eq "" || $area_cut < $cut)} {
      set cut $area_cut
    }
  }
  return $cut
}

set taken [list]
foreach stripe $north_stripes {
  set x [lindex $stripe 0]
  lappend taken [list [expr {$x - $spacing - $width}] [expr {$x + $width + $spacing}]]
}
set keep_clear [list]
foreach span [lsort -integer -index 0 $taken] {
  lassign $span low high
  if {[llength $keep_clear] > 0 && $low <= [lindex $keep_clear end 1]} {
    lset keep_clear end 1 [expr {max($high, [lindex $keep_clear end 1])}]
  } else {
    lappend keep_clear [list $low $high]
  }
}

set south_stripes [list]
set through_x     [list]
set index 0
for {set x [expr {[$core xMin] + $half_pitch / 2}]} {$x + $width < [$core xMax]} {incr x $half_pitch} {
  set net [lindex {VDD VSS} [expr {$index % 2}]]
  incr index
  set cut [zone_cut $x [expr {$x + $width}] [concat $zones $channels]]
  if {$cut eq ""} {
    lappend south_stripes [list $x $net all ""]
    lappend through_x $x
    continue
  }
  set candidates [list]
  foreach stripe $north_stripes position [lsearch -all $north_stripes *] {
    lassign $stripe north_x north_net
    if {$north_net eq $net && abs($north_x - $x) <= $half_pitch / 2} {
      lappend candidates [list [expr {abs($north_x - $x)}] $position $north_x]
    }
  }
  set through ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance position north_x
    if {[lsearch -exact [lmap other $through_x { expr {abs($other - $north_x) < $half_pitch / 2} }] 1] < 0} {
      set through $position
      break
    }
  }
  if {$through ne ""} {
    lset north_stripes $through 2 all
    lappend through_x [lindex $north_stripes $through 0]
    continue
  }
  set place $x
  foreach span $keep_clear {
    lassign $span low high
    if {$place > $low && $place < $high} {
      set place [expr {$place - $low < $high - $place ? $low : $high}]
    }
  }
  lappend south_stripes [list $place $net south $cut]
}
set stripes [concat $north_stripes $south_stripes]

# ------------------------------ grid ----------------------------------

# Rails on Metal1 and north-south stripes on TopMetal1, which are also
# the block's supply pins. The Metal5 stripes follow after the grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
foreach stripe [lsort -integer -index 0 $stripes] {
  lassign $stripe x net
  set offset [expr {($x - [$core xMin]) / $grid_step * $grid_step / double($dbu)}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRIPE_TM1_WIDTH) \
    -pitch [expr {[$core dx] / double($dbu)}] -offset $offset \
    -number_of_straps 1 -nets $net
}

# The via stacks down to the rails are narrower than the stripes. At the
# stripe's width each stack took about five vertical tracks on Metal2
# and on Metal4, and a gcell with one kept 11 of its 17.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(RAIL_VIA_COLUMNS)

# The macros' own grids only join their pins to the stripes above.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 TopMetal1}

# The grid builder cuts stripes at routing obstructions, so each stripe
# that ends at a zone gets one on TopMetal1 beyond its end, for the
# build alone.
set top_metal   [[ord::get_db_tech] findLayer TopMetal1]
set margin      [expr {round(0.1 * $dbu)}]
set obstructions [list]
foreach stripe $stripes {
  lassign $stripe x net part cut
  if {$part eq "north"} {
    set low  [expr {[$core yMin] - $dbu}]
    set high $cut
  } elseif {$part eq "south"} {
    set low  $cut
    set high [expr {[$core yMax] + $dbu}]
  } else {
    continue
  }
  lappend obstructions [odb::dbObstruction_create $block $top_metal \
    [expr {$x - $margin}] $low [expr {$x + $width + $margin}] $high]
}

pdngen

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ------------------------------ Metal5 stripes ------------------------

# The east-west stripes on Metal5 are drawn after the grid, because the
# grid builder takes stripes parallel to the rails as rails that it
# cannot reach. Each stripe lies over a rail of its own net, VDD on an
# odd row edge and VSS seven rows above it, and joins the grid through
# the via stacks of that rail. It blocks no via stack of the rails
# beside it. The stripes stop at the macro halos, which leaves Metal5
# over the macros to signals.
set half_width [expr {round($::env(STRIPE_M5_WIDTH) * $dbu / 2.0)}]
set pitch      [expr {round($::env(STRIPE_M5_PITCH) * $dbu)}]
set metal5     [[ord::get_db_tech] findLayer Metal5]

foreach {net_name first_row} {VDD 1 VSS 8} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set y [expr {[$core yMin] + $first_row * $row_height}]} {$y < [$core yMax]} {incr y $pitch} {
    set cuts [list]
    foreach inst $macros {
      set box [$inst getBBox]
      if {$y + $half_width > [$box yMin] - $clearance} {
        lappend cuts [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
    set x [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_left cut_right
      if {$cut_left > $x} {
        odb::dbSBox_create $swire $metal5 $x [expr {$y - $half_width}] \
          $cut_left [expr {$y + $half_width}] STRIPE
      }
      set x [expr {max($x, $cut_right)}]
    }
    if {$x < [$core xMax]} {
      odb::dbSBox_create $swire $metal5 $x [expr {$y - $half_width}] \
        [$core xMax] [expr {$y + $half_width}] STRIPE
    }
  }
}

# ------------------------------ checks --------------------------------

check_supplies

save_stage pdn
