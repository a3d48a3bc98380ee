# ----------------------------------------------------------------------
# check_timing_model.tcl
# Port slacks of a timing model against flat timing
# ----------------------------------------------------------------------

set design $::env(DESIGN_TOP)
set step   $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)

# Lane and scan ports, whose paths the model must reproduce
set port_pattern {hit* evt* scan_in* scan_out*}
set tolerance    0.010

# ------------------------------ constraints ---------------------------

# Plain budgets by clock: period, setup uncertainty, outside delay
set plain_clocks {
  clk_core {period 7.5  uncertainty 0.20 budget 3.0}
  clk_evt  {period 10.0 uncertainty 0.30 budget 4.0}
}
set hold_uncertainty 0.05

# Both sides get the same plain constraints, timed from the clock edge at
# the block's pin. The model's clock-to-output and clock tree arcs carry
# no derate, so the derate stays on, as the chip must apply it.
proc port_constraints {} {
  dict for {clock figures} $::plain_clocks {
    create_clock -name $clock -period [dict get $figures period] [get_ports $clock]
    set_clock_uncertainty -setup [dict get $figures uncertainty] [get_clocks $clock]
  }
  set_clock_uncertainty -hold $::hold_uncertainty [get_clocks {clk_core clk_evt}]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set_load 0.010 [all_outputs]

  set core_inputs  [get_ports {hit*_data[*] hit*_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set core_outputs [get_ports {hit*_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set evt_inputs   [get_ports {evt*_ready scan_in[7]}]
  set evt_outputs  [get_ports {evt*_data[*] evt*_valid scan_out[7]}]
  foreach clock {clk_core clk_evt} inputs [list $core_inputs $evt_inputs] outputs [list $core_outputs $evt_outputs] {
    set budget [dict get $::plain_clocks $clock budget]
    set_input_delay  -clock $clock -max $budget $inputs
    set_input_delay  -clock $clock -min 0       $inputs
    set_output_delay -clock $clock -max $budget $outputs
    set_output_delay -clock $clock -min 0       $outputs
  }
}

proc port_slack {port kind} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.4f" [get_property [lindex $paths 0] slack]]
}

proc port_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [port_slack $port max] [port_slack $port min]]
  }
  return $slacks
}

# ------------------------------ flat ----------------------------------

proc read_flat {corner} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  read_spef $::env(CHECK_SPEF)
}

if {$step eq "flat"} {
  read_flat $corner
  port_constraints

  set handle [open $report w]
  dict for {port slacks} [port_slacks [get_ports $port_pattern]] {
    puts $handle "$port $slacks"
  }
  close $handle

  # The chip-side netlist: one instance of the block, every port wired out
  set buses [dict create]
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set name [get_full_name $port]
    set width ""
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
      set width $bit
      if {[dict exists $buses $name]} {
        set width [expr {max($bit, [lindex [dict get $buses $name] 1])}]
      }
    }
    dict set buses $name [list [get_property $port direction] $width]
  }
  set handle [open $::env(CHECK_WRAPPER) w]
  puts $handle "module ${design}_chip ([join [dict keys $buses] {, }]);"
  dict for {name entry} $buses {
    lassign $entry direction width
    puts $handle "  $direction [expr {$width eq {} ? {} : "\[$width:0\] "}]$name;"
  }
  set connections [lmap name [dict keys $buses] { string cat ".$name" "($name)" }]
  puts $handle "  $design u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  exit
}

# ------------------------------ model ---------------------------------

if {$step eq "model"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design ${design}_chip
  port_constraints

  set model [port_slacks [get_ports $port_pattern]]
  set handle [open $::env(CHECK_FLAT)]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle

  set failed 0
  set worst 0.0
  set result [open $report w]
  foreach line $lines {
    if {[llength $line] != 3} {
      error "unparsed flat report line '$line'"
    }
    lassign $line port flat_setup flat_hold
    if {![dict exists $model $port]} {
      puts $result "FAIL $port: the model has no such port"
      incr failed
      continue
    }
    lassign [dict get $model $port] model_setup model_hold
    foreach check {setup hold} flat [list $flat_setup $flat_hold] modelled [list $model_setup $model_hold] {
      if {$flat eq "none" || $modelled eq "none"} {
        if {$flat ne $modelled} {
          puts $result "FAIL $port: $check path flat $flat, model $modelled"
          incr failed
        }
        continue
      }
      set gap [expr {abs($flat - $modelled)}]
      set worst [expr {max($worst, $gap)}]
      if {$gap > $tolerance} {
        puts $result [format "FAIL %s: %s slack flat %.3f, model %.3f ns" $port $check $flat $modelled]
        incr failed
      }
    }
  }
  if {[llength $lines] != [dict size $model]} {
    puts $result "FAIL ports: flat [llength $lines], model [dict size $model]"
    incr failed
  }
  puts $result [format "%s: %d ports, largest slack gap %.4f ns, limit %.3f ns, %d misses" \
    $corner [llength $lines] $worst $tolerance $failed]
  close $result
  exit
}

# ------------------------------ derate margin -------------------------

# Each port's arcs on the flat layout under the plain constraints, with
# and without the derate. An output's arcs are its latest and earliest
# arrival from an ideal clock edge at the pin. An input's setup and hold
# times at the pin follow from its slacks and the plain budgets.
proc port_arcs {port} {
  set input [expr {[get_property $port direction] eq "input"}]
  set direction [expr {$input ? "-from" : "-to"}]
  set arcs {}
  foreach kind {max min} {
    set paths [find_timing_paths $direction $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "no $kind path at port [get_full_name $port]"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {!$input} {
      lappend arcs $slack [get_property $path arrival]
    } elseif {$kind eq "max"} {
      set clock [dict get $::plain_clocks [get_name [get_property $path startpoint_clock]]]
      lappend arcs $slack [expr {[dict get $clock period] - [dict get $clock uncertainty] - [dict get $clock budget] - $slack}]
    } else {
      lappend arcs $slack [expr {-$slack - $::hold_uncertainty}]
    }
  }
  return $arcs
}

if {$step eq "margin"} {
  read_flat $corner
  port_constraints
  set groups {
    "hit inputs"    {hit*_data[*] hit*_valid}
    "hit outputs"   {hit*_ready}
    "event inputs"  {evt*_ready}
    "event outputs" {evt*_data[*] evt*_valid}
    "scan inputs"   {scan_in[*]}
    "scan outputs"  {scan_out[*]}
  }
  set derated [dict create]
  foreach {group patterns} $groups {
    foreach port [get_ports $patterns] {
      dict set derated [get_full_name $port] [port_arcs $port]
    }
  }
  unset_timing_derate
  set underated [dict create]
  dict for {name arcs} $derated {
    dict set underated $name [port_arcs [get_ports $name]]
  }

  set handle [open $report w]
  puts $handle "$corner: plain budgets, ideal clock edge at the pin, 10 fF load"
  puts $handle [format "%-14s %-14s %-22s %10s %10s %10s" group port arc "no derate" derated "gap (ns)"]
  foreach {group patterns} $groups {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    set output [string match "*outputs" $group]
    foreach slack_index {0 2} label [expr {$output ? {"clock-to-output late" "clock-to-output early"} : {setup hold}}] {
      set worst [lindex [lsort -real -index 1 [lmap name $names { list $name [lindex [dict get $derated $name] $slack_index] }]] 0 0]
      set with    [lindex [dict get $derated $worst] [expr {$slack_index + 1}]]
      set without [lindex [dict get $underated $worst] [expr {$slack_index + 1}]]
      puts $handle [format "%-14s %-14s %-22s %10.3f %10.3f %+10.3f" $group $worst $label $without $with [expr {$with - $without}]]
    }
  }
  close $handle
  exit
}

error "check_timing_model.tcl: unknown step '$step'"
