# ----------------------------------------------------------------------
# test_pins.sdc
# Tester timing of scan_en and test_mode
# ----------------------------------------------------------------------

# ------------------------------ tester clock --------------------------

# The tester drives one 50 ns clock into both clock ports, so both trees
# carry one clock here and scan_en meets every flop on the same edge.
set tester_period 50.0

create_clock -name tester -period $tester_period [get_ports {clk_core clk_evt}]
set_clock_uncertainty -setup 0.30 [get_clocks tester]
set_clock_uncertainty -hold  0.05 [get_clocks tester]

# ------------------------------ held pins -----------------------------

# The tester holds both resets released through shift and capture
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_evt_n]

# ------------------------------ variation -----------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------ port drive ----------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                          [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------ test pins -----------------------------

# scan_en and test_mode get the scan ports' share of the tester period,
# counted from the mean clock arrival at the registers
set test_budget_pct 40
set outside [at_mean_arrival tester]

set_input_delay {*}$outside -max [expr {$tester_period * $test_budget_pct / 100.0}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
