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
