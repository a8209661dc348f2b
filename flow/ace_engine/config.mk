ACE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ACE_FLOW := $(ACE_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK := RM_IHPSG13_1P_512x64_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ace_engine
export DESIGN_NICKNAME = ace_engine

# SOURCES
ACE_ENGINE_VERILOG ?= $(ACE_ROOT)/rtl/ace_engine.v $(sort $(wildcard $(ACE_ROOT)/rtl/engine/*.v))
export VERILOG_FILES = $(ACE_ENGINE_VERILOG) \
                       $(sort $(wildcard $(ACE_ROOT)/rtl/ihp/*.v)) \
                       $(sort $(wildcard $(ACE_ROOT)/rtl/common/*.v))
export VERILOG_INCLUDE_DIRS = $(ACE_ROOT)/rtl
ACE_ENGINE_SDC ?= $(ACE_ROOT)/constraints/ace_engine.sdc
export SDC_FILE = $(ACE_ENGINE_SDC)
export ACE_SDC = $(SDC_FILE)
export ACE_SCAN_FREE = 1

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds
export CORNERS ?= slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# FLOORPLAN
# 3989 sites by 358 rows inside one row and ten sites of margin. The outline
# is wide so that the top's 2 x 2 grid of engines comes out at 3:2, and each
# bank strip leaves a 345.76 um gap between its two banks for logic.
export DIE_AREA = 0 0 1924.32 1360.80
export CORE_AREA = 4.80 3.78 1919.52 1357.02
export MAKE_TRACKS = $(ACE_FLOW)/common/make_tracks.tcl
export FASTROUTE_TCL = $(ACE_FLOW)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(ACE_FLOW)/ace_engine/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ACE_FLOW)/ace_engine/macros.tcl
export PDN_TCL = $(ACE_FLOW)/ace_engine/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# Sign-off reads the slow corner with 12% more wire capacitance than the
# flow's estimate, and found SRAM outputs at 78 fF against their 64 fF
# limit, so repairs keep 25% of every capacitance limit in hand.
export CAP_MARGIN = 25
# Two chains on clk, stitched by location once global placement is done, so
# that repair_design buffers the scan enable and the chain ends.
export ACE_SCAN_CHAINS = clk scan_in[0] scan_out[0] clk scan_in[1] scan_out[1]
export POST_GLOBAL_PLACE_TCL = $(ACE_FLOW)/common/scan_stitch.tcl
export POST_RESIZE_TCL = $(ACE_FLOW)/common/connect_supplies.tcl
# The tool's mirroring after legalization depends on memory addresses, so
# the hook replaces it with one in a fixed order (flow/common/mirroring.tcl).
export PRE_DETAIL_PLACE_TCL = $(ACE_FLOW)/common/mirroring.tcl
export POST_DETAIL_PLACE_TCL = $(ACE_FLOW)/common/connect_supplies.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# CLOCK TREE
# The cells' fanout limit of 8 binds the tree too. Timing is repaired after
# the tree in POST_CTS_TCL, with the port budgets taken from the tree's mean
# arrival, after the SRAM clock pins are moved up the tree to 0.3 ns ahead
# of the mean flop arrival.
# With a buffer every 100 um the upper levels were chains of sg13g2_buf_16
# at 0.1 ns each, and the latency balancer padded every branch to match
# (mean flop arrival 2.84 ns after the tree). At 300 um the estimate after
# the tree is 2.05 ns with the same clusters.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ACE_FLOW)/common/post_cts.tcl
# The SRAM clock pins lead by 0.15 ns, since 0.3 put them at the early end
# of a 0.8 ns spread over both levels against a skew limit of 0.7, while the
# engine's SRAM read paths kept 0.69 ns of slack at sign-off.
export ACE_SRAM_CLOCK_LEAD = 0.15
export SETUP_SLACK_MARGIN = 0.05
# Hold repaired at 0.08 ns of margin missed by up to 0.05 ns at sign-off's
# fast corner, and 0.2 ns added 3,000 hold buffers and four points of
# utilization. The flow repairs to 0.1 ns, and the timing ECO on the routed
# database repairs what sign-off's extraction still shows.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# Decap cells take the empty rows after routing and antenna repair, and
# the fill the rest (flow/common/decap.tcl). Their Metal1 keeps 0.3 um from
# every signal wire, via landing and patch on Metal1, counted from 0.3 um
# around each point, since the kit's Metal1 spacing (M1.b) broke where
# decap cells were laid over routed Metal1.
export POST_DETAIL_ROUTE_TCL = $(ACE_FLOW)/common/decap.tcl
export ACE_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export ACE_DECAP_CLEARANCE = 0.3
export ACE_DECAP_LANDING = 0.3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1

# TIMING ECO
# Sign-off of the routed engine missed hold by up to 0.06 ns on a dozen scan
# hops between gated and free clock branches, setup by 0.05 ns on one path
# and the typical clock-pin slew on one flop. They are repaired on the
# routed database (flow/common/eco.tcl), on the extraction scaled to each
# corner's capacitance.
export ACE_ECO = 1
export ACE_ECO_SETUP_MARGIN = 0.35
export ACE_ECO_HOLD_MARGIN = 0.1
export ACE_ECO_CLOCK_SLEW = 0.15
# The engine's flow keeps the platform's wire values, and its ECO estimates
# new nets with the top's layer values (flow/common/eco.tcl).
export ACE_ECO_LAYER_RC = $(ACE_FLOW)/ace_top/layer_rc.tcl
