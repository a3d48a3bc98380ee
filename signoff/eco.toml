# ----------------------------------------------------------------------
# eco.toml
# Eco revision: layout files, frozen parts and port budgets
# ----------------------------------------------------------------------

[vars]
port_budget_pct = "50"

[files]
synth = "build/synth/anise_evc.v"
def   = "build/eco/anise_evc.def"
gds   = "build/eco/anise_evc.gds"

# ------------------------------ frozen --------------------------------

[frozen]
start  = "build/post_route/anise_evc.def"
keep   = ["ports", "logic", "clock_tree", "outline"]
reason = "the eco is a script on the base's routed layout that moves the event pins of lanes 2 and 3 and adds buffers and sizes for the tighter budgets, so pins and pin order change by design and nothing else may"

# ------------------------------ ports ---------------------------------

# The eco revision's own budgets: every hit and event port at 50% of its
# clock's period in functional mode. Sign-off merges the locked limits
# first and binds the first entry that matches a port, so these entries
# do not bind, and make check-eco-budgets holds the eco's SDC to them.
[[timing.port]]
name       = "hit*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "evt*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
