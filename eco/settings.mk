# ----------------------------------------------------------------------
# settings.mk
# Settings of the eco revision
# ----------------------------------------------------------------------

# ------------------------------ budgets -------------------------------

export ECO_PORT_BUDGET_PCT = 50

# ------------------------------ east pins -----------------------------

# Pins alternate between the two horizontal signal layers at 4.2 um, ten
# tracks, from 10 um below the core's top edge, beside the event queues.
# A Metal5 pin keeps 0.6 um from the supply stripes, which is the layer's
# spacing and half a pin width with a track to spare.
export ECO_PIN_LAYERS       = Metal3 Metal5
export ECO_PIN_PITCH        = 4.2
export ECO_PIN_TOP_OFFSET   = 10.0
export ECO_STRIPE_CLEARANCE = 0.6

# ------------------------------ repair --------------------------------

# Longest unbuffered wire on the nets that the moved pins lengthen. The
# repair takes about 1,470 um as the repeater distance of least delay, so
# the routes of 1.5 to 1.8 mm each get one repeater near their middle.
export ECO_MAX_WIRE_LENGTH = 1000

export ECO_REPAIR_ROUNDS = 3
