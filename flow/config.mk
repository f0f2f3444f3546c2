# Pukeko-AGG implementation settings for OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = pukeko_agg
export DESIGN_NICKNAME = pukeko_agg

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Yosys and abc need a writable scratch folder
export TMPDIR = /tmp

# Outline
# The die is the L-shape's bounding box. The north-east notch (40% of the
# width, 45% of the height) is kept out by blockages in flow/floorplan.tcl.
# Width is a multiple of the site (0.054 um), height of the row (0.27 um).
export DIE_WIDTH ?= 191.7
export DIE_HEIGHT ?= 159.84
export NOTCH_WIDTH_FRACTION = 0.40
export NOTCH_HEIGHT_FRACTION = 0.45
export CORE_MARGIN = 1.08
# Cells, taps and macros over the L-shaped core, as placed
export UTILIZATION_TARGET = 52

# Macros and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Setup is closed at SS and hold at FF in one session. The macro has only a
# typical view, so it is listed in both corners and scaled by the SDC.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The first flavour gives the flip-flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
# The flow times the shift paths too, for hold repair, so it leaves scan_en
# free where sign-off holds it by case analysis.
export SCAN_EN_FREE = 1

# Synthesis
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SYNTH_HDL_FRONTEND = slang
# Synthesis is flat except for the lanes and the other large units. Kept
# lanes stop synthesis from merging the lanes' equal pipeline registers into
# one, and placement finds each lane by instance name. Their small arithmetic
# modules are flattened into them, so that abc sees each pipeline stage whole
# and maps its longest paths for delay.
export SYNTH_HIERARCHICAL = 0
KEPT_INSTANCES = g_lane[0].u_lane g_lane[1].u_lane g_lane[2].u_lane u_flush \
	u_egress u_dispatch u_ingress0 u_ingress1 u_reset_sync
KEPT_MODULES = agg_lane agg_lane agg_lane agg_flush agg_egress agg_dispatch \
	agg_ingress agg_ingress agg_reset_sync
export SYNTH_KEEP_MODULES = $(join $(addsuffix $$pukeko_agg.,$(KEPT_MODULES)),$(KEPT_INSTANCES))
# The stock full-adder map and yosys' own abc pass give slow arithmetic here;
# the flow's abc run with the speed script maps the adders instead
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
	$(shell awk 'BEGIN {printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_MARGIN), $(DIE_HEIGHT) - $(CORE_MARGIN)}')
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Rows stop this far from a macro, which leaves the macro pins room
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# Placement, timing-driven at both corners
# The cells alone fill about 44% of the free core, so the placer may pack
# them toward the lane channels and still leave room for repair buffers
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export POST_RESIZE_TCL = $(FLOW_DIR)/supply_connect.tcl

# Routing layers: signals on M2 to M7, M8 and M9 carry only the supply
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Clock tree
# BUFx12 and leaf clusters of at most 20 um keep the insertion delay and the
# leaf skew low. Without them, leaf buffers driving long wires left input
# registers 80 ps late and hold repair ran out of buffers.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER = 20
# Timing is repaired in flow/post_cts.tcl, after the port budgets have been
# read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)
# Hold margin against the difference between the flow's two-corner session
# and sign-off's one corner at a time
export HOLD_SLACK_MARGIN = 10

# Global route: its repairs keep margins of slew, capacitance and setup
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
