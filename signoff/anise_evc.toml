# ----------------------------------------------------------------------
# anise_evc.toml
# Sign-off configuration shared by both revisions
# ----------------------------------------------------------------------

include = ["signoff/anise_evc.limits.toml", "signoff/$variant.toml", "signoff/power_sources.toml",
           "signoff/decks_$decks.toml"]
name    = "anise_evc-$variant"
design  = "design.json"

[vars]
variant = "base"
decks   = "main"

# ------------------------------ modes ---------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { PORT_BUDGET_PCT = "$port_budget_pct" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------ ports ---------------------------------

# The scan inputs of the chain heads keep their setup check with scan
# enable low, and the flow repairs the scan paths at the functional clocks,
# so the scan ports keep a budget in functional mode too
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Lane ports toggle with the chains while the tester shifts
[[timing.port]]
name       = ["hit*", "evt*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ------------------------------ macros --------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------ scan ----------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ------------------------------ crossings -----------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "the core reset pin is sampled as data by a four-flop synchronizer, with no asynchronous clear"

[[crossing]]
scheme = "reset"
from   = ["rst_evt_n"]
modes  = ["func"]
reason = "the event reset pin clears its two-flop synchronizer at once and is released through it"

[[crossing]]
scheme = "static"
from   = ["rst_core_n", "rst_evt_n"]
modes  = ["shift"]
reason = "test mode routes both reset pins past their synchronizers, and the tester holds them released while it shifts"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "test straps, held low in functional use and high on the tester"

[[crossing]]
scheme   = "synchroniser"
from     = ["*u_event_queue.write_gray_q"]
stages   = 3
gated_by = ["*u_event_queue.u_read_flush_sync.sync_q"]
reason   = "Gray-coded write pointer into the event side, cleared there by the read-side flush"

[[crossing]]
scheme   = "synchroniser"
from     = ["*u_event_queue.read_gray_q"]
stages   = 3
gated_by = ["*u_event_queue.u_write_flush_sync.sync_q"]
reason   = "Gray-coded read pointer into the core side, cleared there by the write-side flush"

[[crossing]]
scheme = "qualified"
from   = ["*u_event_queue.g_word*.word_q"]
reason = "FIFO words, loaded on the event side only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.in_reset_q", "u_evt_reset.in_reset_q"]
reason = "each domain's reset state reaches the other side of every event queue as a flush request"

# ------------------------------ power ---------------------------------

# Activity is taken over the window in which the workload run measures
# its throughput, after warm-up
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
