ACE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ACE_FLOW := $(ACE_ROOT)/flow
ACE_FLOW_WORK ?= $(ACE_ROOT)/build/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SUM := RM_IHPSG13_1P_256x64_c2_bm_bist
ENGINE_DIR := $(ACE_ROOT)/build/ace_engine

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ace_top
export DESIGN_NICKNAME = ace_top

# SOURCES
export VERILOG_FILES = $(ACE_ROOT)/rtl/ace_top.v \
                       $(sort $(wildcard $(ACE_ROOT)/rtl/top/*.v)) \
                       $(sort $(wildcard $(ACE_ROOT)/rtl/ihp/*.v)) \
                       $(sort $(wildcard $(ACE_ROOT)/rtl/common/*.v))
export VERILOG_INCLUDE_DIRS = $(ACE_ROOT)/rtl
ACE_TOP_SDC ?= $(ACE_ROOT)/constraints/ace_top.sdc
export SDC_FILE = $(ACE_TOP_SDC)
export ACE_SDC = $(SDC_FILE)
export ACE_SCAN_FREE = 1

# MACROS AND CORNERS
# The engine views come from its routed database, one session per corner.
export ACE_ABSTRACT_FILES = $(ENGINE_DIR)/ace_engine.lef $(ENGINE_DIR)/ace_engine_typ.lib \
                            $(ENGINE_DIR)/ace_engine_slow.lib $(ENGINE_DIR)/ace_engine_fast.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SUM).lef $(ENGINE_DIR)/ace_engine.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SUM)_slow_1p08V_125C.lib $(ENGINE_DIR)/ace_engine_slow.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SUM)_typ_1p20V_25C.lib $(ENGINE_DIR)/ace_engine_typ.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SUM)_slow_1p08V_125C.lib $(ENGINE_DIR)/ace_engine_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SUM)_fast_1p32V_m55C.lib $(ENGINE_DIR)/ace_engine_fast.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SUM).gds $(ENGINE_DIR)/final.gds
export CORNERS ?= slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The estimates take each layer's resistance and capacitance from the
# extraction, scaled per corner as sign-off scales it
# (flow/ace_top/layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(ACE_FLOW)/ace_top/layer_rc.tcl

# SYNTHESIS
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# FLOORPLAN
# Die from the engines' 2 x 2 grid, a 343.68 um spine, the channels and the
# port margins (derived in the run record)
export DIE_AREA = 0 0 4230.72 2816.10
export CORE_AREA = 4.80 3.78 4225.92 2812.32
export MAKE_TRACKS = $(ACE_FLOW)/common/make_tracks.tcl
export FASTROUTE_TCL = $(ACE_FLOW)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(ACE_FLOW)/ace_top/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ACE_FLOW)/ace_top/macros.tcl
export POST_TAPCELL_TCL = $(ACE_FLOW)/ace_top/sum_ties.tcl
export PDN_TCL = $(ACE_FLOW)/ace_top/pdn.tcl
export POST_PDN_TCL = $(ACE_FLOW)/ace_top/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
# Sign-off reads the slow corner with 12% more wire capacitance than the
# flow's estimate, so repairs keep 25% of every capacitance limit in hand.
export CAP_MARGIN = 25
# The top's cells fill about half of the spine, its only open area. They
# are spread at 0.6, because at 0.72 the clock tree's buffers found no room
# among the configuration registers and legalization failed (DPL-0036).
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# Repair buffers can land in the blocked pin channels beside the sum
# memories, up to 780 um below the nearest free row, so legalization may
# move a cell 500 um sideways and 1000 um up or down.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 1000}
# The placement optimizer after legalization left 50 cells off the rows
# beside the sum memories (DPL-0200, then DPL-0006), so it is not run here.
export ENABLE_DPO = 0
# Chain 8 takes the top's clk flops and chain 9 its rd_clk flops. Chains 0
# to 7 run through the engines and are wired in the RTL.
export ACE_SCAN_CHAINS = clk scan_in[8] scan_out[8] rd_clk scan_in[9] scan_out[9]
# After global placement, logic cells west of the spine are moved into it
# and tie cells are shared, before the chains are stitched
# (flow/ace_top/global_place.tcl).
export POST_GLOBAL_PLACE_TCL = $(ACE_FLOW)/ace_top/global_place.tcl
export POST_RESIZE_TCL = $(ACE_FLOW)/common/connect_supplies.tcl
# Two builds of the same inputs mirrored 8,772 and 8,773 cells, because the
# tool's mirroring after legalization visits nets in the order of their
# memory addresses. The hook replaces it with one in a fixed order
# (flow/common/mirroring.tcl).
export PRE_DETAIL_PLACE_TCL = $(ACE_FLOW)/common/mirroring.tcl
export POST_DETAIL_PLACE_TCL = $(ACE_FLOW)/common/connect_supplies.tcl

# CLOCK TREE
# The cells' fanout limit of 8 binds the tree too. The engines' clock pins
# carry their insertion delay in the engines' timing views, so the tree
# builder balances them against the top's own flops.
# Every gated net gets a tree of its own, 103 of them, so the buffers are
# sg13g2_buf_4 and _8 and clusters span 100 um, which keeps the tree to
# about 2,100 buffers that legalization can place in the spine.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
# The trunk runs on Metal4 to TopMetal1: Metal5 along the south channel and
# TopMetal1 up the spine.
export ACE_CLOCK_LAYERS = Metal4-TopMetal1
# The tree is built and balanced with the clock wire values of
# flow/ace_top/layer_rc.tcl, as every later step times it. Metal5's
# platform values in their place had put the engines' clock pins at 1.74 to
# 1.78 ns where the same placement estimates 2.72 ns, and 0.15 ns apart
# after balancing (run H's tree).
# The trunk runs about 3 mm from the south-west corner to the engines, and
# a buffer every 100 um gave 2,530 clock buffers, so they stand 200 um apart.
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
# After the tree, the engines' clock pins are brought to one arrival, the
# top's own branches are aimed at that arrival plus the middle of the
# engine's tree, and slow register clock pins get a buffer, before the
# common steps (flow/ace_top/post_cts.tcl).
export POST_CTS_TCL = $(ACE_FLOW)/ace_top/post_cts.tcl
export ACE_CLOCK_PIN_SLEW = 0.15
# The SRAM clock pins lead by 0.15 ns, as in the engine, so that the sum
# memories do not become the earliest clock pins over both levels.
export ACE_SRAM_CLOCK_LEAD = 0.15
# Cells on setup paths under -0.2 ns that stand over 100 um from the centre
# of their other pins go there before the repair (critical_pull.tcl)
export ACE_CRITICAL_PULL = $(ACE_FLOW)/ace_top/critical_pull.tcl
export ACE_PULL_SLACK = -0.2
export ACE_PULL_DISTANCE = 100
export SETUP_SLACK_MARGIN = 0.05
# A hold margin of 0.2 ns put 5,307 hold buffers into the spine after the
# tree, which legalization could not place (DPL-0036), so the top repairs to
# 0.05 ns.
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
# Global routing counts every track of Metal3 and above at the top, and the
# engines' antenna diodes are placed (flow/ace_top/pre_global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(ACE_FLOW)/ace_top/pre_global_route.tcl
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
# Routed nets in the spine came out up to 1.8 times the capacitance that
# global routing estimated, so the top missed setup by 1.29 ns at sign-off
# where repair after global routing had left 0.03 ns. The timing ECO on the
# routed database repairs on the extraction scaled to each corner's
# capacitance (flow/common/eco.tcl), with margins of 0.2 ns for setup and
# 0.05 ns for hold. Nets that a round adds are timed without parasitics, so
# each round repairs on the one before's extraction. After two rounds,
# sign-off still read -0.57 ns through nets that the second round had
# added, so the last rounds only resize cells. Four rounds add cells,
# because a fourth still found a fanout violation on the clean-checkout
# build. Two rounds resize, because a resized cell is legalized and its
# nets are routed again, which moved one net from 165 to 205 fF after the
# fifth round had timed it.
export ACE_ECO = 1
export ACE_ECO_ROUNDS = 6
export ACE_ECO_BUFFER_ROUNDS = 4
export ACE_ECO_SETUP_MARGIN = 0.2
export ACE_ECO_HOLD_MARGIN = 0.05
export ACE_ECO_LAYER_RC = $(LAYER_PARASITICS_FILE)
export ACE_ECO_CLOCK_SLEW = 0.15
export ACE_ECO_EXTRACTION_FIRST = 1
# Drivers over a slew or capacitance limit are resized, and the engines'
# inputs are held to 0.6 ns of slew, about the SRAM pins' limit.
export ACE_ECO_DRIVER_SIZING = 1
export ACE_ECO_BLOCK_INPUT_SLEW = 0.6
# The rounds that add cells aim every clock sink of both levels at a window
# of 0.6 ns, against the specification's 0.7. The engines' trees are read
# from flat timing of each round, on the libraries that the flat timing
# check reads, with the engine's netlist and slow parasitics.
export ACE_ECO_CLOCK_WINDOW = 0.6
# The window ends no later than 5.0 ns, 0.1 ns inside the specification's
# insertion limit, so a late branch is reported and the rest of the tree is
# not delayed after it. The round's flat timing read the latest sink within
# 1 ps of the flat clock check in the release 1.3 build.
export ACE_ECO_CLOCK_LATEST = 5.0
ACE_ECO_FLAT_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ACE_ECO_FLAT_LIBS = $(ACE_ECO_FLAT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $(ACE_ECO_FLAT_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                           $(ACE_ECO_FLAT_LIB_DIR)/$(SUM)_slow_1p08V_125C.lib
export ACE_ECO_FLAT_REVISION = 0.1.3
export ACE_ECO_ENGINE_NETLIST = $(ENGINE_DIR)/final.v
export ACE_ECO_ENGINE_SPEF = $(ENGINE_DIR)/ace_engine_slow.spef
