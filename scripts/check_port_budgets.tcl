# ----------------------------------------------------------------------
# check_port_budgets.tcl
# Lane port budgets of a revision's functional SDC
# ----------------------------------------------------------------------

source flow/common.tcl

# The SDC is read as sign-off reads it, with the budget that the
# revision's sign-off file gives and the test pins held.
set ::PORT_BUDGET_PCT $::env(CHECK_SDC_PCT)
set ::TEST_PINS_FREE  0
set ::clock_tree_built 1
read_kit
read_db $::env(CHECK_ODB)
read_constraints

set written $::env(CHECK_DIR)/func.sdc
write_sdc -no_timestamp $written

# ------------------------------ delays --------------------------------

set handle [open $written]
set text [read $handle]
close $handle

set delays [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^set_(input|output)_delay\s+([-0-9.]+)\s+(.*)$} $line -> direction value rest]} {
    continue
  }
  if {[string first "-min" $rest] >= 0} {
    continue
  }
  if {![regexp {get_clocks \{?([A-Za-z_0-9]+)\}?\]} $rest -> clock]} {
    error "no clock in: $line"
  }
  if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $rest -> ports]
      && ![regexp {\[get_ports ([^\s\{\]]+)\]\s*$} $rest -> ports]} {
    error "no ports in: $line"
  }
  foreach port $ports {
    if {[string match {hit*} $port] || [string match {evt*} $port]} {
      dict set delays $port [list $direction $clock $value]
    }
  }
}

# ------------------------------ judgement -----------------------------

set target  $::env(CHECK_TARGET_PCT)
set report  [open $::env(CHECK_DIR)/check.rpt w]
set lanes   [get_ports {hit* evt*}]
set missing 0
set short   0
set worst   100.0
foreach port $lanes {
  set name [get_full_name $port]
  if {![dict exists $delays $name]} {
    puts $report "FAIL $name: no maximum delay"
    incr missing
    continue
  }
  lassign [dict get $delays $name] direction clock value
  set period [get_property [get_clocks $clock] period]
  set percent [expr {100.0 * $value / $period}]
  set worst [expr {min($worst, $percent)}]
  if {$percent < $target - 0.01} {
    puts $report [format "FAIL %s: %s delay %.3f ns is %.1f%% of %s, under %s%%" \
      $name $direction $value $percent $clock $target]
    incr short
  }
}
puts $report [format "lane ports %d, without a delay %d, under the target %d, least budget %.1f%%, target %s%%" \
  [llength $lanes] $missing $short $worst $target]
close $report

set handle [open $::env(CHECK_DIR)/check.rpt]
puts -nonewline [read $handle]
close $handle
if {[llength $lanes] != 272 || $missing || $short} {
  error "port budget check failed"
}
puts "port budget check: PASS"
