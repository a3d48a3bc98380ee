# ----------------------------------------------------------------------
# check_test_pins.tcl
# Routed scan_en and test_mode timing at one corner
# ----------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

set corner $::env(CHECK_CORNER)
set sdc    $::env(TEST_PINS_SDC)

# ------------------------------ inputs --------------------------------

switch -- $corner {
  slow    { set libs [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)] }
  fast    { set libs [concat $::env(FAST_LIB) $::env(MACRO_FAST_LIBS)] }
  default { error "unknown corner $corner" }
}
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)]

foreach file [concat $lefs $libs $::env(CHECK_ODB) $::env(CHECK_SPEF) $sdc] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# The tree is marked as built, so that the input budgets count from the
# mean clock arrival at the registers. The SPEF is read ahead of the SDC,
# so that this mean is found on the extracted wires, and once more after
# it, because a load that the SDC sets is only timed after a new read.
set ::clock_tree_built 1
read_spef $::env(CHECK_SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]

# ------------------------------ netlist walks -------------------------

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# The port or cell at the head of a net's chain of buffers and inverters
proc net_root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set root "undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set root [net_root [$pin getNet]]
        }
      }
    } else {
      set root "cell [[$inst getMaster] getName] [$inst getName]"
    }
  }
  dict set ::roots $net $root
  return $root
}
set roots [dict create]

# Repeaters, levels, loads and repeater area of the tree that a net drives
proc trace_tree {net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set inverters 0
  set levels 0
  set loads {}
  set area 0.0
  set prefixes [dict create]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach wire $frontier {
      foreach iterm [$wire getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
          lappend loads $iterm
          continue
        }
        set master [$inst getMaster]
        incr cells
        regexp {^[^0-9]*} [$inst getName] prefix
        dict incr prefixes $prefix
        if {[string match sg13g2_inv* [$master getName]]} {
          incr inverters
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set frontier $next
  }
  return [list $cells $inverters $levels $loads $area $prefixes]
}

# Repeaters that a fanout of 8 needs for this many loads
proc least_repeaters {loads} {
  set total 0
  while {$loads > 8} {
    set loads [expr {($loads + 7) / 8}]
    incr total $loads
  }
  return $total
}

# ------------------------------ expected endpoints --------------------

# Every scan flop and every clock gate takes scan_en. Every asynchronous
# reset that is neither tied off nor taken straight from a reset pin
# comes through a test_mode bypass, and so do the enables of the lane
# settings' clock gates, which stay open while the core is in reset. The
# database escapes the brackets in a name and the timer does not, so the
# names are compared unescaped.
set expected [dict create scan_flops {} clock_gates {} resets {} reset_gates {}]
set tied 0
set from_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [string map {\\ {}} [$inst getName]]
  if {[string match sg13g2_sdf* $master]} {
    dict lappend expected scan_flops "$name/SCE"
  } elseif {[string match sg13g2_slgcp* $master]} {
    dict lappend expected clock_gates "$name/SCE"
    if {[string match {*.g_field\[*\].u_gate.u_cell} $name]} {
      dict lappend expected reset_gates "$name/GATE"
    }
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set root [net_root [$reset getNet]]
  if {[string match "cell sg13g2_tie*" $root]} {
    incr tied
  } elseif {[string match "port *" $root]} {
    lappend from_pins "$name/RESET_B"
  } else {
    dict lappend expected resets "$name/RESET_B"
  }
}

set groups {
  scan_en   scan_flops
  scan_en   clock_gates
  test_mode resets
  test_mode reset_gates
}

# ------------------------------ timed endpoints -----------------------

# {pin {slack latency}} of the worst path from a port to each endpoint
proc timed_endpoints {port delay} {
  set found [dict create]
  set ends [find_timing_paths -from [get_ports $port] -path_delay $delay \
              -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin    [get_full_name [get_property $end endpoint]]
    set slack  [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "unparsed slack '$slack' from $port at $pin"
    }
    set points [get_property $end points]
    set latency [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack $latency]
    }
  }
  return $found
}

set timed [dict create]
foreach port {scan_en test_mode} {
  foreach delay {max min} {
    dict set timed $port $delay [timed_endpoints $port $delay]
  }
}

# ------------------------------ report --------------------------------

set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}

set misses {}
say "corner $corner, constraints $sdc, [file tail $::env(CHECK_ODB)]"
say [format "%-6s %-9s %-11s %9s %9s %10s %10s %9s %9s  %s" \
  corner pin group expected reached "setup ns" "hold ns" "lat. min" "lat. max" verdict]

foreach {port group} $groups {
  set pins [dict get $expected $group]
  set setup [dict get $timed $port max]
  set hold  [dict get $timed $port min]
  set reached 0
  set unreached {}
  set worst_setup ""
  set worst_hold ""
  set latencies {}
  foreach pin $pins {
    if {[dict exists $setup $pin]} {
      lassign [dict get $setup $pin] slack latency
      lappend latencies $latency
      if {$worst_setup eq "" || $slack < [lindex $worst_setup 0]} {
        set worst_setup [list $slack $pin]
      }
    }
    if {[dict exists $hold $pin]} {
      lassign [dict get $hold $pin] slack latency
      lappend latencies $latency
      if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
        set worst_hold [list $slack $pin]
      }
    }
    if {[dict exists $setup $pin] && [dict exists $hold $pin]} {
      incr reached
    } else {
      lappend unreached $pin
    }
  }

  set failed {}
  if {[llength $pins] == 0} {
    lappend failed "none expected"
    lappend misses "$corner $port $group: the database holds no such endpoint"
  }
  if {[llength $unreached]} {
    lappend failed unreached
    lappend misses "$corner $port $group: [llength $unreached] of [llength $pins] endpoints unreached, first [lindex $unreached 0]"
  }
  foreach {check worst} [list setup $worst_setup hold $worst_hold] {
    if {$worst ne "" && [lindex $worst 0] < 0} {
      lappend failed $check
      lappend misses [format "%s %s %s %s slack %.3f ns at %s" $corner $port $group $check {*}$worst]
    }
  }
  set verdict [expr {[llength $failed] ? "FAIL [join $failed {, }]" : "pass"}]

  set figures {}
  foreach worst [list $worst_setup $worst_hold] {
    if {$worst eq ""} {
      lappend figures -
    } else {
      lappend figures [format %.3f [lindex $worst 0]]
    }
  }
  if {[llength $latencies]} {
    lappend figures [format %.3f [tcl::mathfunc::min {*}$latencies]] [format %.3f [tcl::mathfunc::max {*}$latencies]]
  } else {
    lappend figures - -
  }
  say [format "%-6s %-9s %-11s %9d %9d %10s %10s %9s %9s  %s" \
    $corner $port $group [llength $pins] $reached {*}$figures $verdict]
  foreach {check worst} [list setup $worst_setup hold $worst_hold] {
    if {$worst ne ""} {
      say [format "%-6s %-21s worst %-5s at %s" "" "" $check [lindex $worst 1]]
    }
  }
}

# Endpoints outside the expected pins would sit in no group
foreach port {scan_en test_mode} {
  set known {}
  foreach {owner group} $groups {
    if {$owner eq $port} {
      lappend known {*}[dict get $expected $group]
    }
  }
  set known [lsort -unique $known]
  foreach delay {max min} {
    set others {}
    foreach pin [dict keys [dict get $timed $port $delay]] {
      if {[lsearch -sorted -exact $known $pin] < 0} {
        lappend others $pin
      }
    }
    if {[llength $others]} {
      lappend misses "$corner $port: [llength $others] $delay endpoints outside the expected pins, first [lindex $others 0]"
    }
  }
}

# ------------------------------ trees ---------------------------------

say ""
say [format "%-6s %-24s %7s %7s %9s %7s %7s %9s" \
  corner tree loads cells inverters levels least "area um2"]

# The name prefixes tell which repair step added each repeater
proc tree_figures {label net} {
  lassign [trace_tree $net] cells inverters levels loads area prefixes
  say [format "%-6s %-24s %7d %7d %9d %7d %7d %9.0f" \
    $::corner $label [llength $loads] $cells $inverters $levels [least_repeaters [llength $loads]] $area]
  set names [lmap {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $prefixes] { list $prefix $count }]
  say [format "%-6s %-24s names: %s" "" "" [join $names {, }]]
  return $loads
}

tree_figures scan_en [[$block findBTerm scan_en] getNet]

# test_mode selects the reset muxes, each of which drives a reset tree
set muxes [tree_figures test_mode [[$block findBTerm test_mode] getNet]]
foreach select $muxes {
  set mux [$select getInst]
  set bypass ""
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [string match "port rst_*" [net_root [$iterm getNet]]]} {
      set bypass [lindex [net_root [$iterm getNet]] 1]
    }
  }
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      tree_figures "$bypass bypass" [$iterm getNet]
    }
  }
}

say ""
say "Reset pins tied off: $tied. Reset pins taken straight from a reset pin: [llength $from_pins]."
say "Least: repeaters that a fanout of 8 needs for the loads."

# ------------------------------ verdict -------------------------------

foreach miss $misses {
  say "FAIL $miss"
}
close $report

if {[llength $misses]} {
  exit 1
}
