# ----------------------------------------------------------------------
# anise_evc.limits.toml
# Sign-off targets of the event classifier
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Logic cells: a ceiling of twice the estimate of about 32,000
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------ clocks --------------------------------

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "clk_evt"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.3]

# ------------------------------ ports ---------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name       = "hit*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "evt*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name       = "scan_out*"
modes      = ["shift"]
output_pct = [0, 40]

# ------------------------------ goals ---------------------------------

[[goal]]
figure = "bench_hits_per_cycle"
min    = 3.96

# Outline of the recovered netlist: 52% utilization at floorplan, 4:1
[[goal]]
figure = "die_area_um2"
max    = 4705000
