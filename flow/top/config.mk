# ssbtx layout settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
PART_VIEWS := $(PROJECT_ROOT)/build/flow/ssbtx_part

export DESIGN_NAME = ssbtx
export DESIGN_NICKNAME = ssbtx
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ssbtx/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ssbtx_flow.sdc
export SSBTX_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export ASAP7_USE_VT ?= RVT LVT SLVT

# Memories and partitions
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PART_VIEWS)/ssbtx_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_VIEWS)/ssbtx_part_slow.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_VIEWS)/ssbtx_part_typical.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_VIEWS)/ssbtx_part_fast.lib

# Floorplan
export DIE_AREA = 0 0 444.896 147.616
export CORE_AREA = 1.08 1.08 443.816 146.536
export TOP_WEST_WIDTH = 38
export TOP_SOUTH_STRIP = 8
export TOP_NORTH_CHANNEL = 10
export TOP_PART_CHANNEL = 5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_MAX = 250
export SCAN_ASYNC_INPUTS = rst_n aresetn
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The hook builds the trunk, the taps and their trees and balances them, so
# the flow's own tree step only keeps that tree. The stock repair after the
# tree is replaced by the hook's own, which reads the constraints again once
# the tree stands, so that the port budgets follow it. The flow unsets
# SDC_FILE before the tree, so the hook gets the path under a name of its
# own.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_tree_pre.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_tree_post.tcl
# Longest wire between two cells of the tap trees (top_clock_tree_pre.tcl)
export TOP_TREE_WIRE_UM = 60
# The routed tops put aclk's registers 1.4 ps later at SS and 5.3 to 5.6 ps
# earlier at FF against clk's than the tree step's estimates (top-19,
# top-20), and the DAC format ECO's new clk sinks 0.3 ps earlier still, so
# eco-10 missed the clock check's 15 ps at FF (-15.2 ps). The balance takes
# that shift off its target.
export TOP_ACLK_SHIFT = 1.4 -5.5
export TOP_SDC = $(SDC_FILE)

# The router's own fragment that has estimates follow the extraction rules
export ESTIMATES_TCL ?= $(PROJECT_ROOT)/tools/estimates.tcl

# Repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_global_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_global_post.tcl

# Detailed routing
# Over the workload's traffic the partitions draw about a third more than
# over the whole run, and the top's drop at their pins missed 1.5%, much
# of it on M8. After detailed routing the grid is built again. Over the
# partitions M8 gets straps of 2 um, the widest that M8 takes, one pair
# every 6 um. Elsewhere M8 stays as on the floorplan, because a denser M8
# over the clock trunk's M7 in the channels and the west region slowed clk
# and put aclk's registers 15.5 ps ahead of clk's at FF. M9 gets 2 um
# straps, one pair every 6 um centred on the bump columns, so that each
# bump's pad covers two straps of its net.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_mesh.tcl
export TOP_MESH = 1.6 1.6 10.0 4.0 2.0 1.0 6.0 3.868
export TOP_PART_MESH = 2.0 1.0 6.0 1.0

# Final
export ADDITIONAL_GDS = $(PART_VIEWS)/final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report_pre.tcl
# Every clock net with a pin over this slew at SS has its driver brought in
# by threshold voltage (final_clock_slew.tcl), 3 ps inside the
# specification's 50 ps.
export CLOCK_SLEW_TARGET_PS = 47.0
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report_post.tcl
