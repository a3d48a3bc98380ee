# ----------------------------------------------------------------------
# congestion_nets.tcl
# Routed nets of the global route's overflow
# ----------------------------------------------------------------------

source flow/common.tcl

set folder     $::env(CONGESTION_DIR)
set congestion $::env(CONGESTION_REPORT)
set lengths    $folder/global_length.txt

foreach file [concat $congestion $::env(CONGESTION_COUNT) $lengths $::env(CONGESTION_ODB) \
                $::env(CONGESTION_SPEF) $::env(CONGESTION_DRC)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# ------------------------------ overflow ------------------------------

# One entry of the congestion report is four lines: the direction, the
# nets through the gcell edge, its capacity and usage, and its box.
set edges {}
set handle [open $congestion]
set text [string trimright [read $handle]]
close $handle
set lines [expr {$text eq "" ? {} : [split $text "\n"]}]
if {[llength $lines] % 4 != 0} {
  error "$congestion: [llength $lines] lines, not whole entries of four"
}
foreach {head sources comment box} $lines {
  if {![regexp {^violation type: (\w+) congestion$} $head -> direction]
      || ![regexp {^\s+srcs: (.*)$} $sources -> names]
      || ![regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $comment -> capacity usage over]
      || ![regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $box -> x0 y0 x1 y1 layer]} {
    error "$congestion: unread entry at '$head'"
  }
  set nets {}
  foreach source [regexp -all -inline {\S+} $names] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      error "$congestion: unread source $source"
    }
    lappend nets $name
  }
  lappend edges [dict create direction $direction layer $layer capacity $capacity usage $usage \
                   over $over box [list $x0 $y0 $x1 $y1] nets $nets]
}

set handle [open $::env(CONGESTION_COUNT)]
set counted [regexp -inline {gcell edges over adjusted capacity\s+(\d+)} [read $handle]]
close $handle
if {[llength $counted] != 2 || [lindex $counted 1] != [llength $edges]} {
  error "$congestion holds [llength $edges] edges where $::env(CONGESTION_COUNT) counts [lindex $counted 1]"
}

if {[llength $edges] == 0} {
  set report [open $folder/nets.rpt w]
  puts $report "Overflow of $congestion: none"
  close $report
  exit
}

# ------------------------------ routed design -------------------------

# Timed as the flow's routed stages time it, at the slow corner with
# the extracted parasitics.
set ::clock_tree_built 1
read_kit slow
read_db $::env(CONGESTION_ODB)
read_constraints
source $::env(RC_SCRIPT)
read_spef $::env(CONGESTION_SPEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set worst [sta::worst_slack -max]
set near  [expr {$worst + $::env(CONGESTION_NEAR_NS)}]

# ------------------------------ units ---------------------------------

# A flat netlist keeps the hierarchy only in the names of registers,
# SRAMs and some nets, so a net is given the units named on it or on
# its pins.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_lane\[\d+\])\.u_lane\.(u_[a-z_]+)} $name -> lane unit]} {
    return "$lane.$unit"
  }
  if {[regexp {^(g_lane\[\d+\])\.u_lane\.} $name -> lane]} {
    return "$lane settings"
  }
  if {[regexp {^(g_bank\[\d+\])\.u_bank\.u_sram\.} $name -> bank]} {
    return "$bank SRAM wrapper"
  }
  if {[regexp {^(g_bank\[\d+\])\.} $name -> bank]} {
    return "$bank pipeline"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string match clknet_* $name]} {
    return "clock tree"
  }
  return ""
}

proc net_units {net} {
  set units [list [unit_of [$net getName]]]
  foreach iterm [$net getITerms] {
    lappend units [unit_of [[$iterm getInst] getName]]
  }
  set units [lsearch -all -inline -not -exact [lsort -unique $units] ""]
  if {[llength $units] == 0} {
    return {unnamed}
  }
  return $units
}

# ------------------------------ places --------------------------------

# Each edge is placed by the macros beside it: the nearest one on each
# side whose height spans the edge's.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc macro_label {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\.u_bank\.u_sram\.u_macro$} $name {} name
  regsub {\.u_lane\.u_model_lookup\.u_sram\.u_macro$} $name { model} name
  return $name
}

proc place_of {box} {
  global macros dbu
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set west ""
  set east ""
  foreach inst $macros {
    set outline [$inst getBBox]
    if {[$outline yMax] <= $y0 || [$outline yMin] >= $y1} {
      continue
    }
    if {[$outline xMax] <= $x1 && ($west eq "" || [$outline xMax] > [[$west getBBox] xMax])} {
      set west $inst
    }
    if {[$outline xMin] >= $x0 && ($east eq "" || [$outline xMin] < [[$east getBBox] xMin])} {
      set east $inst
    }
  }
  if {$west eq "" || $east eq ""} {
    return "south band"
  }
  return "between [macro_label $west] and [macro_label $east]"
}

set places [dict create]
foreach edge $edges {
  set place [place_of [dict get $edge box]]
  dict lappend places $place $edge
}

# ------------------------------ lengths -------------------------------

proc read_lengths {file} {
  set lengths [dict create]
  set handle [open $file]
  gets $handle header
  if {![string match "tool net total_wl*" $header]} {
    error "$file: unread header '$header'"
  }
  while {[gets $handle line] >= 0} {
    if {![regexp {^\S+:\s+(\S+)\s+([\d.]+)\s+(\d+)} $line -> name length pins]} {
      error "$file: unread line '$line'"
    }
    dict set lengths $name $length
  }
  close $handle
  return $lengths
}

proc half_perimeter {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

set global_length [read_lengths $lengths]

set routed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    lappend routed_nets [$net getName]
  }
}
report_wire_length -net [get_nets $routed_nets] -detailed_route -file $folder/routed_length.txt
set routed_length [read_lengths $folder/routed_length.txt]

# ------------------------------ slack ---------------------------------

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [get_ports [$bterm getName]]
    }
  }
  error "net [$net getName] has no driver"
}

proc driver_slack {net} {
  return [get_property [driver_pin $net] slack_max]
}

# Start and end of the worst setup path through a net's driver
proc worst_path_ends {net} {
  set paths [find_timing_paths -through [driver_pin $net] -path_delay max \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "no path"
  }
  set path [lindex $paths 0]
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

proc slack_text {slack} {
  if {[string is double -strict $slack]} {
    return [format %.3f $slack]
  }
  return $slack
}

# ------------------------------ nets ----------------------------------

set rows [dict create]
foreach edge $edges {
  foreach name [dict get $edge nets] {
    if {[dict exists $rows $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $congestion is not in $::env(CONGESTION_ODB)"
    }
    if {![dict exists $global_length $name] || ![dict exists $routed_length $name]} {
      error "net $name has no global or no routed length"
    }
    dict set rows $name [dict create \
      global [dict get $global_length $name] routed [dict get $routed_length $name] \
      hpwl [half_perimeter $net] slack [driver_slack $net] units [net_units $net] \
      clock [expr {[$net getSigType] eq "CLOCK"}]]
  }
}

# The block's other nets for comparison
set other_nets   0
set other_global 0.0
set other_routed 0.0
set other_hpwl   0.0
set other_longer 0
dict for {name length} $routed_length {
  if {[dict exists $rows $name] || ![dict exists $global_length $name]} {
    continue
  }
  set global [dict get $global_length $name]
  incr other_nets
  set other_global [expr {$other_global + $global}]
  set other_routed [expr {$other_routed + $length}]
  set other_hpwl   [expr {$other_hpwl + [half_perimeter [$block findNet $name]]}]
  if {$length > 1.25 * $global} {
    incr other_longer
  }
}

# ------------------------------ violations ----------------------------

# A router's violation file lists one box per violation. The file of a
# clean route exists and is empty.
proc violation_boxes {file} {
  set boxes {}
  set entries 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr entries
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  if {$entries != [llength $boxes]} {
    error "$file: $entries violations but [llength $boxes] boxes read"
  }
  return $boxes
}

proc overlaps {box other} {
  lassign $box a0 b0 a1 b1
  lassign $other c0 d0 c1 d1
  return [expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}]
}

# ------------------------------ report --------------------------------

set report [open $folder/nets.rpt w]
puts $report "Overflow of $congestion on $::env(CONGESTION_ODB)"
puts $report ""
puts $report [format "%-40s %5s %6s %-19s %-19s %5s" place edges tracks "x (um)" "y (um)" nets]
set place_boxes [dict create]
dict for {place list} $places {
  set xs {}
  set ys {}
  set tracks 0
  set names {}
  foreach edge $list {
    lassign [dict get $edge box] x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
    incr tracks [dict get $edge over]
    lappend names {*}[dict get $edge nets]
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  dict set place_boxes $place $box
  puts $report [format "%-40s %5d %6d %-19s %-19s %5d" $place [llength $list] $tracks \
    [format "%.1f-%.1f" [lindex $box 0] [lindex $box 2]] \
    [format "%.1f-%.1f" [lindex $box 1] [lindex $box 3]] [llength [lsort -unique $names]]]
}
set directions [lsort -unique [lmap edge $edges { dict get $edge direction }]]
set layers     [lsort -unique [lmap edge $edges { dict get $edge layer }]]
puts $report "directions: $directions; layer field: $layers"

# Cells in each place, fillers and decaps left out
puts $report ""
puts $report "Cells by unit (registers and SRAMs carry a unit, other cells are unnamed)"
dict for {place box} $place_boxes {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set counts [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set outline [$inst getBBox]
    set x [expr {([$outline xMin] + [$outline xMax]) / 2}]
    set y [expr {([$outline yMin] + [$outline yMax]) / 2}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    incr cells
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} {
      set unit unnamed
    } elseif {[string match sg13g2_tie* [$master getName]]} {
      set unit "$unit ties"
    }
    dict incr counts $unit
  }
  set sorted [lsort -stride 2 -index 1 -integer -decreasing $counts]
  puts $report "  $place: $cells cells; [join [lmap {unit count} $sorted { format "%s %d" $unit $count }] {, }]"
}

# Units of the nets in each place
puts $report ""
puts $report "Nets by unit (a net with several units counts under each)"
dict for {place list} $places {
  set counts [dict create]
  set names [lsort -unique [concat {*}[lmap edge $list { dict get $edge nets }]]]
  foreach name $names {
    foreach unit [dict get $rows $name units] {
      dict incr counts $unit
    }
  }
  set sorted [lsort -stride 2 -index 1 -integer -decreasing $counts]
  puts $report "  $place: [join [lmap {unit count} $sorted { format "%s %d" $unit $count }] {, }]"
}

set banks   0
set clocks  0
set unnamed 0
dict for {name row} $rows {
  set units [dict get $row units]
  if {[lsearch -glob $units {g_bank*}] >= 0} {
    incr banks
  }
  if {"clock tree" in $units} {
    incr clocks
  }
  if {$units eq "unnamed"} {
    incr unnamed
  }
}
puts $report "  all places: [dict size $rows] nets, $banks of a bank, $clocks clock nets, $unnamed unnamed"

# Lengths
set total_global 0.0
set total_routed 0.0
set total_hpwl   0.0
set longer 0
dict for {name row} $rows {
  set total_global [expr {$total_global + [dict get $row global]}]
  set total_routed [expr {$total_routed + [dict get $row routed]}]
  set total_hpwl   [expr {$total_hpwl + [dict get $row hpwl]}]
  if {[dict get $row routed] > 1.25 * [dict get $row global]} {
    incr longer
  }
}
puts $report ""
puts $report "Lengths in um, and the share of nets routed over 1.25 times their global length"
puts $report [format "%-32s %10s %10s %10s %8s %8s %14s" nets HPWL global routed r/HPWL r/global longer]
puts $report [format "%-32s %10.0f %10.0f %10.0f %8.3f %8.3f %6d (%4.1f%%)" "[dict size $rows] through the overflow" \
  $total_hpwl $total_global $total_routed [expr {$total_routed / $total_hpwl}] \
  [expr {$total_routed / $total_global}] $longer [expr {100.0 * $longer / [dict size $rows]}]]
puts $report [format "%-32s %10.0f %10.0f %10.0f %8.3f %8.3f %6d (%4.1f%%)" "$other_nets others" \
  $other_hpwl $other_global $other_routed [expr {$other_routed / $other_hpwl}] \
  [expr {$other_routed / $other_global}] $other_longer [expr {100.0 * $other_longer / $other_nets}]]

set by_excess [lsort -real -decreasing -index 1 [lmap name [dict keys $rows] {
  list $name [expr {[dict get $rows $name routed] - [dict get $rows $name global]}]
}]]
puts $report ""
puts $report "Longest detours, routed less global length"
puts $report [format "%-48s %9s %9s %9s %9s  %s" net "HPWL" global routed "slack" units]
foreach item [lrange $by_excess 0 $::env(CONGESTION_LIST)-1] {
  set name [lindex $item 0]
  set row [dict get $rows $name]
  puts $report [format "%-48s %9.1f %9.1f %9.1f %9s  %s" $name [dict get $row hpwl] \
    [dict get $row global] [dict get $row routed] [slack_text [dict get $row slack]] [join [dict get $row units] {, }]]
}

# Slack
# A clock net's slack is that of the worst path that it clocks, so
# clock and data nets are listed apart.
set untimed 0
set critical [dict create data {} clock {}]
dict for {name row} $rows {
  set slack [dict get $row slack]
  if {![string is double -strict $slack]} {
    incr untimed
  } elseif {$slack <= $near} {
    dict lappend critical [expr {[dict get $row clock] ? "clock" : "data"}] [list $name $slack]
  }
}
puts $report ""
puts $report [format "Worst setup slack of the block %.3f ns. Nets of the overflow within %.2f ns of it:" \
  $worst $::env(CONGESTION_NEAR_NS)]
puts $report [format "%d data nets, %d clock nets; %d nets untimed" \
  [llength [dict get $critical data]] [llength [dict get $critical clock]] $untimed]
foreach kind {data clock} {
  foreach item [lsort -real -index 1 [dict get $critical $kind]] {
    lassign $item name slack
    set row [dict get $rows $name]
    puts $report [format "  %-5s %-40s %8.3f ns  HPWL %7.1f  global %7.1f  routed %7.1f  %s" $kind $name $slack \
      [dict get $row hpwl] [dict get $row global] [dict get $row routed] [join [dict get $row units] {, }]]
    if {$kind eq "data"} {
      puts $report "        [worst_path_ends [$block findNet $name]]"
    }
  }
}

# Violations
puts $report ""
foreach file $::env(CONGESTION_DRC) {
  set boxes [violation_boxes $file]
  set inside 0
  foreach box $boxes {
    foreach place_box [dict values $place_boxes] {
      if {[overlaps $box $place_box]} {
        incr inside
        break
      }
    }
  }
  puts $report "$file: [llength $boxes] violations, $inside of them in a place of the overflow"
}
close $report

# Every net's figures for reference
set table [open $folder/nets.txt w]
puts $table [format "%-48s %9s %9s %9s %9s  %s" net "HPWL" global routed slack units]
foreach name [lsort [dict keys $rows]] {
  set row [dict get $rows $name]
  puts $table [format "%-48s %9.1f %9.1f %9.1f %9s  %s" $name [dict get $row hpwl] \
    [dict get $row global] [dict get $row routed] [slack_text [dict get $row slack]] [join [dict get $row units] {, }]]
}
close $table
