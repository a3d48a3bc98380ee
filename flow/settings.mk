# ----------------------------------------------------------------------
# settings.mk
# Flow settings of anise_evc, by stage
# ----------------------------------------------------------------------

# ------------------------------ design --------------------------------

export DESIGN_TOP   = anise_evc
export TABLE_DEPTH ?= 7
export FLOW_THREADS = 8

export FLOW_SDC       ?= constraints/func.sdc

# The flow times scan_en and test_mode as ordinary inputs, so that their
# trees are buffered and their hold is repaired. They take a bound of
# 26 ns from the tester's 50 ns clock (constraints/func.sdc) in place of
# the 3.0 ns core budget of release 1.0, which built at most 3,164
# repeaters above what the fanout limit of 8 needs (run 12).
# check-test-pins times both pins against the tester clock on the routed
# base.
TEST_PINS_FREE  = 1
export SDC_HELPER_DIR  = /opt/signoff

# ------------------------------ kit -----------------------------------

# Sign-off reads the layout with the flow platform's views of the kit,
# whose technology LEF names other via rules than the kit's own. The flow
# uses the same views, and the kit's files for the SRAMs: the platform
# lacks the two-port SRAM, and its one-port Liberty gives a maximum load
# of 6.4e-14 pF on every pin, where the kit's gives 0.064 pF.
KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR = $(KIT)/sg13g2_sram
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

MODEL_MACRO = RM_IHPSG13_1P_256x48_c2_bm_bist
HIST_MACRO  = RM_IHPSG13_2P_256x32_c2_bm_bist
export MODEL_MACRO HIST_MACRO

export TECH_LEF        = $(PLATFORM)/lef/sg13g2_tech.lef
export SC_LEF          = $(PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEFS      = $(PLATFORM)/lef/$(MODEL_MACRO).lef $(SRAM_DIR)/lef/$(HIST_MACRO).lef
export SLOW_LIB        = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_SLOW_LIBS = $(SRAM_DIR)/lib/$(MODEL_MACRO)_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(HIST_MACRO)_slow_1p08V_125C.lib
export FAST_LIB        = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_FAST_LIBS = $(SRAM_DIR)/lib/$(MODEL_MACRO)_fast_1p32V_m55C.lib \
                         $(SRAM_DIR)/lib/$(HIST_MACRO)_fast_1p32V_m55C.lib
export RC_SCRIPT       = $(PLATFORM)/setRC.tcl

# ------------------------------ synthesis -----------------------------

# Scan flops come in after the floorplan, and delay cells only with hold
# repair. Tie cells stay free because the SRAM wrappers tie pins.
export SYNTH_DONT_USE = sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp \
                        sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* \
                        sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* \
                        sg13g2_dlh* sg13g2_dll*

# ------------------------------ floorplan -----------------------------

# The outline is frozen at the cell area of the netlist at the RTL freeze
# of release 1.1, so that later changes to the logic keep the die, the
# pins and the feed points where the chip expects them. Empty makes the
# outline follow the last synthesis.
export CORE_CELL_AREA ?= 1221951

export CELL_AREA_FACTOR = 1.25
export CORE_UTILIZATION = 52
export UTILIZATION_TOLERANCE = 4
export CORE_ASPECT      = 4
export CORE_MARGIN      = 10.0
export PLACE_SITE       = CoreSite

export MACRO_HALO       = 10.0
export MACRO_PAIR_GAP   = 10.0
export HIST_CHANNEL     = 60.0

export PIN_LAYERS_SOUTH_NORTH = Metal2 Metal4
export PIN_LAYER_WEST         = Metal3
export PIN_PITCH              = 4.8
export WEST_PIN_PITCH         = 5.04

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export TRACK_PITCH_X     = 0.48
export TRACK_PITCH_Y     = 0.42

# ------------------------------ scan ----------------------------------

export SCAN_CELL_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 \
                       sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 \
                       sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2

# Chain n is stitched on the clock in position n. Rows of 25 um give
# chains of 420 mm in all. Rows of 30 um gave 414 mm, but the placement's
# setup repair then stopped at -0.48 ns on the test_mode path into the
# reset tree, against +0.38 ns at 25 um.
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_evt
export SCAN_ROW_PITCH    = 25

# ------------------------------ power grid ----------------------------

export RAIL_WIDTH        = 0.44
export STRIPE_M5_WIDTH   = 1.6
export STRIPE_M5_PITCH   = 60.48
export STRIPE_TM1_WIDTH  = 2.2
export STRIPE_TM1_PITCH  = 75.6
export MACRO_TM1_WIDTH   = 2.2
export MACRO_TM1_SPACING = 4.0
export MACRO_STRIPE_ROWS = 2
export RAIL_VIA_COLUMNS  = 2

# The chip's TopMetal2 straps, every 150 um for each net, feed the
# TopMetal1 stripes where they cross. Sign-off takes these points as
# the supply sources of its IR drop analysis.
export FEED_PITCH = 150

# ------------------------------ placement -----------------------------

# Every tied pin gets a tie cell of its own before global placement.
# Repair later shares those of gate inputs by place, and keeps one for
# each SRAM pin.
export TIE_PINS            = sg13g2_tielo/L_LO sg13g2_tiehi/L_HI

export PLACE_DENSITY       = 0.60
export PLACE_PAD_GLOBAL    = 1
export PLACE_PAD_DETAIL    = 0
export PLACE_REPAIR_TIMING = 1
export PLACE_SETUP_MARGIN  = 0.0
export SETUP_TARGET_NS     = -0.375

# Repair buffers and resizes only; delay cells wait for hold repair.
export PLACE_DONT_USE = sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp \
                        sg13g2_sighold sg13g2_lgcp_1 sg13g2_dlygate* \
                        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*

# ------------------------------ clock tree ----------------------------

# The kit's fanout limit of 8 binds the leaves. The root wire gets a
# buffer every 400 um: at 160 or 200 um the trunk across the 4.9 mm core
# was 30 levels deep and the insertion delay reached 3.4 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export CTS_MAX_SKEW     = 0.3
export CTS_SETUP_MARGIN = 0.0
export CTS_HOLD_MARGIN  = 0.03
export RCX_RULES        = $(PLATFORM)/rcx_patterns.rules

# From the tree on, the stages time the fast corner beside the slow one,
# so that hold is repaired where sign-off finds it shortest: hold repair
# at the slow corner alone left four scan inputs 0.030 ns short at the
# fast corner.
export REPAIR_CORNERS = slow fast

# Sign-off extracts the slow corner at 1.12 times the nominal
# capacitance. The SRAM outputs are the only drivers that end near their
# load limit of 64 fF, so repair holds them to 55 fF: one drove 68.8 fF
# at sign-off. A margin on every net instead stretched the test_mode
# trees, and the flow's setup repair then stopped 1.4 ns short.
export SRAM_OUTPUT_MAX_CAP = 0.055

# Delay cells are free from here on, for hold repair.
export CTS_DONT_USE = sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp \
                      sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn_* \
                      sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*

# ------------------------------ global route --------------------------

export ANTENNA_CELL         = sg13g2_antennanp
export TIE_CELLS            = sg13g2_tie*
export GROUTE_ADJUST_METAL2 = 0.65
export GROUTE_ADJUST_METAL3 = 0.5
export GROUTE_ADJUST_UPPER  = 0.15
export GROUTE_SETUP_MARGIN  = 0.0

# ------------------------------ detailed route ------------------------

export FILL_CELLS       = sg13g2_fill_1 sg13g2_fill_2
export ROUTE_TIME_LIMIT = 2400

# ------------------------------ post route ----------------------------

# Setup is repaired again on the extracted parasitics, because detailed
# routing can lengthen a net that global routing priced short.
export POST_ROUTE_SETUP_MARGIN = 0.05

# ------------------------------ gds -----------------------------------

export PYTHON_EXE ?= /opt/eda/bin/python3
export GDS_TECH  = $(PLATFORM)/sg13g2.lyt
export GDS_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds \
                   $(PLATFORM)/gds/$(MODEL_MACRO).gds \
                   $(SRAM_DIR)/gds/$(HIST_MACRO).gds

# ------------------------------ clock check ---------------------------

export CLOCK_SKEW_LIMIT_NS      = 0.6
export CLOCK_INSERTION_LIMIT_NS = 3.0
