# ----------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------

# ------------------------------ settings ------------------------------

# PORT_BUDGET_PCT is 40 for the base revision and 50 for the eco revision.
# TEST_PINS_FREE is 1 only in the implementation flow, which must also
# time and repair the scan paths. Each comes from Tcl or the environment.
set port_budget_pct 40
if {[info exists ::PORT_BUDGET_PCT]} {
  set port_budget_pct $::PORT_BUDGET_PCT
} elseif {[info exists ::env(PORT_BUDGET_PCT)]} {
  set port_budget_pct $::env(PORT_BUDGET_PCT)
}

set test_pins_free 0
if {[info exists ::TEST_PINS_FREE]} {
  set test_pins_free $::TEST_PINS_FREE
} elseif {[info exists ::env(TEST_PINS_FREE)]} {
  set test_pins_free $::env(TEST_PINS_FREE)
}

# ------------------------------ clk_core ------------------------------

set core_period 7.5

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ------------------------------ clk_evt -------------------------------

set evt_period 10.0

create_clock -name clk_evt -period $evt_period [get_ports clk_evt]
set_clock_uncertainty -setup 0.30 [get_clocks clk_evt]
set_clock_uncertainty -hold  0.05 [get_clocks clk_evt]

# ------------------------------ test pins -----------------------------

if {!$test_pins_free} {
  # Functional use holds scan enable low, so only the D inputs capture
  set_case_analysis 0 [get_ports scan_en]
  # Functional use holds test mode low, so the reset synchronizers are in the path
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] common.tcl]

# ------------------------------ hit lanes -----------------------------

port_budget input  clk_core $core_period $port_budget_pct [get_ports {hit*_data hit*_valid}]
port_budget output clk_core $core_period $port_budget_pct [get_ports hit*_ready]

# ------------------------------ event lanes ---------------------------

port_budget input  clk_evt $evt_period $port_budget_pct [get_ports evt*_ready]
port_budget output clk_evt $evt_period $port_budget_pct [get_ports {evt*_data evt*_valid}]

# ------------------------------ scan ports ----------------------------

# Chains 0 to 6 hold clk_core flops and chain 7 holds clk_evt flops
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

port_budget input  clk_core $core_period 40 $core_scan_in
port_budget output clk_core $core_period 40 $core_scan_out
port_budget input  clk_evt  $evt_period  40 [get_ports {scan_in[7]}]
port_budget output clk_evt  $evt_period  40 [get_ports {scan_out[7]}]

# ------------------------------ test pins in the flow -----------------

# Timed only while the flow leaves them free, so that their trees are
# buffered and their hold is repaired. They take no share of the core
# period, because they change only under the tester clock.
port_budget input  clk_core $core_period 0 [get_ports {scan_en test_mode}]

if {$test_pins_free} {
  # The tester changes both pins on its 50 ns clock and keeps 40% of it
  # outside the block. The bound is the 30 ns left, less 1.0 ns for setup
  # or recovery and uncertainty at the capture edge, and less 3.0 ns, the
  # insertion delay limit, because its arrival counts the mean clock
  # arrival while its required time ignores the capture clock's. It also
  # replaces the crossing bound into clk_evt on these paths.
  set tester_period   50.0
  set test_pins_bound [expr {$tester_period * 0.60 - 1.0 - 3.0}]
  set_max_delay $test_pins_bound -ignore_clock_latency -from [get_ports {scan_en test_mode}]
}

# ------------------------------ resets --------------------------------

# Both reset pins are asynchronous. The zero input delay only gives each
# pin an arrival, and the bound and hold cut below are what time it.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_evt  [get_ports rst_evt_n]

# rst_core_n reaches only the D input of its four-flop synchronizer.
# Bound it to one core period and drop hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_evt_n clears the two flops of its synchronizer at once and is
# released through them. Bound it like rst_core_n and drop hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_evt_n]
set_false_path -hold -from [get_ports rst_evt_n]
