# ----------------------------------------------------------------------
# eco_listing.tcl
# Clock network and instances of one routed database
# ----------------------------------------------------------------------

# The layout tool holds one database per session, so each revision is
# listed in a session of its own and scripts/compare_eco.py compares two
# listings. Names are the database's own, escapes included.

set_thread_count $::env(FLOW_THREADS)

set clock_ports {clk_core clk_evt}

# ------------------------------ inputs --------------------------------

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)]
set libs [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)]
foreach file [concat $lefs $libs $::env(LISTING_ODB) $::env(FLOW_SDC)] {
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
read_db $::env(LISTING_ODB)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set output [open $::env(LISTING_OUT) w]
puts $output "listing\t$::env(LISTING_ODB)"
puts $output "dbu\t[$block getDbUnitsPerMicron]"

# ------------------------------ cell kinds ----------------------------

# Kinds come from the Liberty cell, never from names. A clock gate
# passes the clock only from its clock pin.
proc master_kind {master} {
  if {[dict exists $::master_kinds $master]} {
    return [dict get $::master_kinds $master]
  }
  set cell [get_lib_cells -quiet */$master]
  if {[llength $cell] != 1} {
    set kind none
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } else {
    set kind logic
  }
  dict set ::master_kinds $master $kind
  return $kind
}
set master_kinds [dict create]

proc pin_is_clock {master pin} {
  set port [get_lib_pins -quiet */$master/$pin]
  return [expr {[llength $port] == 1 && [get_property $port is_clock]}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------ trace ---------------------------------

# Each clock is followed from its port through buffers, inverters and
# the clock pins of clock gates. Any other pin ends the trace there and
# stands as a sink of its net.
set net_roots   [dict create]
set net_drivers [dict create]
set net_sinks   [dict create]
set clock_cells [dict create]
set leaf_pins   [dict create]

foreach port_name $clock_ports {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock port $port_name is missing or unconnected"
  }
  set pending [list [list [$port getNet] "port:$port_name"]]

  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net driver
    set net_name [$net getName]
    if {[dict exists $net_roots $net_name]} {
      error "clock net $net_name is reached twice, from [dict get $net_roots $net_name] and $port_name"
    }
    dict set net_roots $net_name $port_name
    dict set net_drivers $net_name $driver

    set sinks {}
    foreach bterm [$net getBTerms] {
      if {"port:[$bterm getName]" ne $driver} {
        lappend sinks [list "port:[$bterm getName]" port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      set kind   [master_kind $master]
      if {$kind eq "gate" && ![pin_is_clock $master $pin]} {
        set kind logic
      }
      lappend sinks [list [iterm_name $iterm] $kind]

      if {$kind in {register macro}} {
        dict set leaf_pins [iterm_name $iterm] $port_name
        continue
      }
      if {$kind ni {buffer inverter gate}} {
        continue
      }
      dict set clock_cells [$inst getName] [list $kind $port_name]
      foreach out_pin [$inst getITerms] {
        if {[$out_pin isOutputSignal] && [$out_pin getNet] ne "NULL"} {
          lappend pending [list [$out_pin getNet] [iterm_name $out_pin]]
        }
      }
    }
    dict set net_sinks $net_name $sinks
  }
}

# ------------------------------ clock nets ----------------------------

# The routed wire of each net is summed up by its length and a checksum
# of its encoded path, so that a clock net routed again shows.
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 none}
  }
  set codes {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return [list [$wire getLength] [format %08x [zlib crc32 $codes]]]
}

foreach net_name [lsort [dict keys $net_roots]] {
  set net [$block findNet $net_name]
  set sinks [lsort -index 0 [dict get $net_sinks $net_name]]
  puts $output [join [list clock_net $net_name [dict get $net_roots $net_name] \
    [dict get $net_drivers $net_name] [$net getSigType] {*}[wire_digest $net] [llength $sinks]] "\t"]
  foreach sink $sinks {
    puts $output [join [list sink $net_name {*}$sink] "\t"]
  }
}

# ------------------------------ clock cells ---------------------------

foreach name [lsort [dict keys $clock_cells]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign [dict get $clock_cells $name] kind root
  puts $output [join [list clock_cell $name [[$inst getMaster] getName] $x $y \
    [$inst getOrient] $kind $root] "\t"]
}

# ------------------------------ cross-checks --------------------------

# The trace is held against the nets marked as clock nets in the
# database and against the timer's own clock network, and its register
# and SRAM sinks against the timer's clock pins. The timer writes names
# without escapes, so both sides are compared that way.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc difference {left right} {
  set missing [list]
  foreach item [dict keys $left] {
    if {![dict exists $right $item]} {
      lappend missing $item
    }
  }
  return [lsort $missing]
}

proc report_crosscheck {name left_label left right_label right} {
  set only_left  [difference $left $right]
  set only_right [difference $right $left]
  set result [expr {[llength $only_left] + [llength $only_right] ? "fail" : "pass"}]
  set detail "[dict size $left] $left_label, [dict size $right] $right_label"
  if {[llength $only_left]} {
    append detail ", [llength $only_left] only in the first, such as [lindex $only_left 0]"
  }
  if {[llength $only_right]} {
    append detail ", [llength $only_right] only in the second, such as [lindex $only_right 0]"
  }
  puts $::output [join [list crosscheck $name $result $detail] "\t"]
}

set traced_nets [dict create]
dict for {net_name root} $net_roots {
  dict set traced_nets [plain $net_name] $root
}

set marked_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set marked_nets [plain [$net getName]] 1
  }
}
report_crosscheck signal_type "traced nets" $traced_nets "nets of type CLOCK" $marked_nets

foreach port_name $clock_ports {
  set traced [dict filter $traced_nets value $port_name]
  set timed [dict create]
  foreach net [sta::find_clk_nets [get_clocks $port_name]] {
    dict set timed [get_full_name $net] 1
  }
  report_crosscheck timer_nets_$port_name "traced nets" $traced "timer clock nets" $timed

  set traced [dict create]
  dict for {pin root} $leaf_pins {
    if {$root eq $port_name} {
      dict set traced [plain $pin] 1
    }
  }
  set timed [dict create]
  foreach pin [all_registers -clock $port_name -clock_pins] {
    dict set timed [get_full_name $pin] 1
  }
  report_crosscheck timer_sinks_$port_name "traced register and SRAM clock pins" $traced \
    "timer register clock pins" $timed
}

# ------------------------------ instances -----------------------------

set count 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $output [join [list instance [$inst getName] [[$inst getMaster] getName] $x $y \
    [$inst getOrient] [$inst getPlacementStatus]] "\t"]
  incr count
}

puts $output [join [list end [dict size $net_roots] [dict size $clock_cells] $count] "\t"]
close $output
puts "listed [dict size $net_roots] clock nets, [dict size $clock_cells] clock cells, $count instances"
