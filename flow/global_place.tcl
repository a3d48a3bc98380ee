# ----------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------

source flow/common.tcl

load_stage pdn
check_constraints global
check_macros
check_supplies

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# ------------------------------ tie cells -----------------------------

# Synthesis leaves one tie cell of each kind for all tied pins, the SRAM
# pins and the resets of flops without one. Split before placement, the
# tie cells are placed with their loads, and the placer counts the area of
# those at the SRAM pins beside the bank pipelines in the channels, where
# repair would otherwise add them after placement.
foreach tie_pin $::env(TIE_PINS) {
  repair_tie_fanout $tie_pin
}

# ------------------------------ lane regions --------------------------

# The lanes' logic is held in the lane columns of the floorplan. Only
# registers keep their unit's name after flat synthesis, so every other
# cell joins the unit of its nearest registers, found over nets of at most
# LANE_REGION_MAX_PINS pins, so that clocks, resets and enables carry no
# unit.
if {$::env(LANE_REGIONS)} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  # Lane columns: the spans of the core that no macro covers and that are
  # wider than a bank channel, west to east.
  set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend covered [list [$box xMin] [$box xMax]]
    }
  }
  set columns {}
  set x [$core xMin]
  foreach span [concat [lsort -integer -index 0 $covered] [list [list [$core xMax] [$core xMax]]]] {
    lassign $span low high
    if {$low - $x > $::env(LANE_COLUMN_MIN) * $dbu} {
      lappend columns [list $x $low]
    }
    set x [expr {max($x, $high)}]
  }
  if {[llength $columns] != 4} {
    error "expected 4 lane columns between the macros, found [llength $columns]"
  }

  # Seeds: every named register, lanes by index and other units free
  set owner [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_lane\[(\d)\]\.} $name -> lane]} {
      dict set owner $inst $lane
    } elseif {[regexp {^(g_bank\[\d\]|u_[a-z_]+)\.} $name]} {
      dict set owner $inst free
    }
  }

  # Spread over narrow nets one step at a time. A cell reached from
  # several units joins the one with most nets to it.
  set frontier [dict keys $owner]
  while {[llength $frontier] > 0} {
    set votes [dict create]
    foreach inst $frontier {
      set unit [dict get $owner $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $::env(LANE_REGION_MAX_PINS)} {
          continue
        }
        foreach other $pins {
          set neighbour [$other getInst]
          if {![dict exists $owner $neighbour] && ![[$neighbour getMaster] isBlock]} {
            dict incr votes $neighbour,$unit
          }
        }
      }
    }
    set best [dict create]
    dict for {key count} $votes {
      lassign [split $key ,] neighbour unit
      if {![dict exists $best $neighbour] || $count > [lindex [dict get $best $neighbour] 1]} {
        dict set best $neighbour [list $unit $count]
      }
    }
    set frontier {}
    dict for {neighbour choice} $best {
      dict set owner $neighbour [lindex $choice 0]
      lappend frontier $neighbour
    }
  }

  # The histogram cluster alone cannot hold hist_xbar and the bank
  # pipelines at the placement density, so the lanes beside it leave the
  # crossbar a strip of their south band, up to the banks' south ends.
  set band_top [$core yMax]
  set cluster_left [$core xMax]
  set cluster_right [$core xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(HIST_MACRO)} {
      set box [$inst getBBox]
      set band_top [expr {min($band_top, [$box yMin])}]
      set cluster_left [expr {min($cluster_left, [$box xMin])}]
      set cluster_right [expr {max($cluster_right, [$box xMax])}]
    }
  }
  set strip [expr {round($::env(LANE_XBAR_STRIP) * $dbu)}]

  # One fence a lane, over its column from the south to the north edge
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lindex $columns $lane] left right
    set south_left $left
    set south_right $right
    if {$right == $cluster_left} {
      set south_right [expr {$right - $strip}]
    } elseif {$left == $cluster_right} {
      set south_left [expr {$left + $strip}]
    }
    set region [odb::dbRegion_create $block lane$lane]
    odb::dbBox_create $region $south_left [$core yMin] $south_right $band_top
    odb::dbBox_create $region $left $band_top $right [$core yMax]
    set group($lane) [odb::dbGroup_create $region lane$lane]
    set members($lane) 0
  }
  dict for {inst unit} $owner {
    if {$unit ne "free" && [[$inst getMaster] getType] eq "CORE"} {
      $group($unit) addInst $inst
      incr members($unit)
    }
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lindex $columns $lane] left right
    puts [format "lane %d region x %.1f to %.1f um, %d cells" $lane \
      [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $members($lane)]
  }
}

# ------------------------------ placement -----------------------------

global_placement -timing_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD_GLOBAL) -pad_right $::env(PLACE_PAD_GLOBAL)

# The fences hold the lanes in global placement alone. Port, repair and
# clock buffers join no group, and legalization keeps every cell that is
# not a member out of a fence, so the fences go before those are added.
foreach region [[ord::get_db_block] getRegions] {
  foreach fence [$region getGroups] {
    odb::dbGroup_destroy $fence
  }
  odb::dbRegion_destroy $region
}

check_macros

save_stage global
write_verilog $build/global/$design.v
