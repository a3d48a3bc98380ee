# ----------------------------------------------------------------------
# unit.sdc
# Core clock on one unit synthesized alone
# ----------------------------------------------------------------------

# ------------------------------ clk -----------------------------------

create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------ variation -----------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------ ports ---------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                          [all_outputs]
