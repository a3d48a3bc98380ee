# ----------------------------------------------------------------------
# base.toml
# Base revision: layout files and port budgets
# ----------------------------------------------------------------------

[vars]
port_budget_pct = "40"

[files]
synth = "build/synth/anise_evc.v"
def   = "build/post_route/anise_evc.def"
gds   = "build/final/anise_evc.gds"

# ------------------------------ goals ---------------------------------

# Outline at the RTL freeze of release 1.1: 52% utilization at floorplan,
# 4:1 (die 4,306.56 x 1,092.42 um)
[[goal]]
figure = "die_area_um2"
max    = 4705000
