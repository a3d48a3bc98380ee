# ----------------------------------------------------------------------
# write_views.tcl
# Hand-off views of one revision, one step a session
# ----------------------------------------------------------------------

set design $::env(DESIGN_TOP)
set step   $::env(VIEW_STEP)
set odb    $::env(VIEW_ODB)
set out    $::env(VIEW_DIR)

# Sign-off's modes hold scan_en and test_mode by case analysis, while the
# flow leaves both free. The views take the sign-off setting.
set ::TEST_PINS_FREE  0
set ::PORT_BUDGET_PCT $::env(VIEW_BUDGET_PCT)

# ------------------------------ kit -----------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Each corner's Liberty set and SPEF, under the corner's own name
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_corner_spefs {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::out/${::design}_$corner.spef
  }
}

# Mean arrival of the rising edge at each clock's registers, by corner
proc report_mean_arrival {file corners} {
  set report [open $file w]
  puts $report [format "%-10s %-18s %10s" clock corner "mean (ns)"]
  foreach clock {clk_core clk_evt} {
    foreach corner $corners {
      puts $report [format "%-10s %-18s %10.3f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  close $report
}

# Worst slack of each lane port group over the corners loaded
proc report_port_slacks {file} {
  set groups {
    "hit inputs"    -from {hit*_data[*] hit*_valid}
    "event inputs"  -from {evt*_ready}
    "hit outputs"   -to   {hit*_ready}
    "event outputs" -to   {evt*_data[*] evt*_valid}
  }
  set report [open $file w]
  puts $report [format "%-14s %10s %10s" group "setup (ns)" "hold (ns)"]
  foreach {group direction patterns} $groups {
    set slacks {}
    foreach kind {max min} {
      set paths [find_timing_paths $direction [get_ports $patterns] -path_delay $kind \
                   -group_path_count 1 -endpoint_path_count 1]
      lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    }
    puts $report [format "%-14s %10.3f %10.3f" $group {*}$slacks]
  }
  close $report
}

# ------------------------------ physical ------------------------------

# The abstract blocks Metal1 to TopMetal1 over the whole outline, so
# that the chip routes over the block on TopMetal2 alone, and joins the
# supply pins there.
if {$step eq "physical"} {
  read_db $odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells $::env(VIEW_PHYSICAL_CELLS) $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_pg.v
  exit
}

# ------------------------------ mode SDC ------------------------------

# The mode SDC is read at every corner, so that each port budget counts
# from the register nearest the mean arrival at all three, and written
# out flat with that register named as the reference pin.
if {$step eq "sdc"} {
  set corners $::env(VIEW_CORNERS)
  read_corners $corners
  read_db $odb
  read_corner_spefs $corners
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_MODE_SDC)
  write_sdc -digits 6 $out/${design}_$::env(VIEW_MODE).sdc
  if {$::env(VIEW_MODE) eq "func"} {
    report_mean_arrival $out/clocks_driven.rpt $corners
    report_port_slacks $out/ports.rpt
  }
  exit
}

# ------------------------------ timing model --------------------------

# One corner a session: with several corners loaded, the model of the
# fast corner took the slow corner's clock-to-output times.
if {$step eq "timing"} {
  set corner $::env(VIEW_CORNER)
  read_corners [list $corner]
  read_db $odb
  read_corner_spefs [list $corner]
  read_sdc $out/${design}_func_undriven.sdc
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  source $::env(SDC_HELPER_DIR)/sdc.tcl

  # Derate probe: the same model with the derate taken off, written only
  # to show which of the model's arcs carry it
  if {[info exists ::env(VIEW_UNDERATED_MODEL)]} {
    unset_timing_derate
    write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
      $::env(VIEW_UNDERATED_MODEL)
    exit
  }

  write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
    $out/${design}_$corner.lib
  report_mean_arrival $out/clocks_$corner.rpt [list $corner]

  set report [open $out/slack_$corner.rpt w]
  puts $report [format "%-24s %8.3f" "setup worst slack (ns)" [sta::worst_slack -max]]
  puts $report [format "%-24s %8.3f" "hold worst slack (ns)" [sta::worst_slack -min]]
  close $report
  exit
}

error "write_views.tcl: unknown step '$step'"
