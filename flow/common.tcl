# ----------------------------------------------------------------------
# common.tcl
# Loading, constraint checks and checkpoints for every stage
# ----------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

set design $::env(DESIGN_TOP)
set build  $::env(BUILD)

# ------------------------------ kit views -----------------------------

# With one corner the slow views are read alone. The stages that repair
# hold read the fast views as a second corner, so that hold is repaired
# at the corner where sign-off finds it short.
proc read_kit {{corners slow}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {$corners eq "slow"} {
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    read_liberty -corner $corner $::env(${name}_LIB)
    foreach lib $::env(MACRO_${name}_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {stage {corners slow}} {
  read_kit $corners
  read_db $::build/$stage/$::design.odb
  read_constraints
  source $::env(RC_SCRIPT)
}

# Load limit of the SRAM outputs, below the Liberty's, for repair alone
proc limit_sram_outputs {limit} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set_max_capacitance $limit $pins
  puts "SRAM outputs held to $limit pF: [llength $pins] pins"
}

# ------------------------------ constraints ---------------------------

# Object queries fail on an empty match while the SDC is read, so that a
# constraint that matches nothing stops the flow. A query with -quiet
# may still come back empty.
proc strict_query {command args} {
  set found [uplevel 1 [list ::flow_loose_$command {*}$args]]
  if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
    error "SDC: $command $args matches nothing"
  }
  return $found
}

proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::flow_loose_$query
    proc ::$query {args} "strict_query $query {*}\$args"
  }
  set status [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_loose_$query ::$query
  }
  if {$status} {
    error "reading $::env(FLOW_SDC): $message"
  }
}

proc check_constraints {stage} {
  set report $::build/$stage/check_setup.rpt
  tee -file $report -quiet {check_setup -verbose -unconstrained_endpoints}
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "unconstrained endpoints, see $report"
  }
}

# ------------------------------ macros --------------------------------

# Every macro lies inside the core, on the manufacturing grid, turned by
# 90 degrees and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R90 R270}} {
      error "macro $name is not turned by 90 degrees"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $inst &&
          [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
          [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] placed legally"
}

# ------------------------------ supplies ------------------------------

# Every macro supply pin must be on VDD or VSS, and the grid check then
# fails on any pin or cell that no wire of its net reaches.
proc check_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr missing
      }
    }
  }
  if {$missing > 0} {
    error "$missing macro supply pins are not on VDD or VSS"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# ------------------------------ checkpoints ---------------------------

proc save_stage {stage} {
  write_db $::build/$stage/$::design.odb
}

proc save_stage_def {stage} {
  write_def $::build/$stage/$::design.def
}
