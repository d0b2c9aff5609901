# ssbtx_part layout settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = ssbtx_part
export DESIGN_NICKNAME = ssbtx_part
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ssbtx_part/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ssbtx_part_flow.sdc
export SSBTX_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export ASAP7_USE_VT ?= RVT LVT SLVT

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export DIE_AREA = 0 0 95.958 129.6
export CORE_AREA = 1.08 1.08 94.878 128.52
export PART_COLUMNS = 8
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/part_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/part_macros.tcl
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(FLOW_SCRIPTS)/part_pdn.tcl

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_MAX = 250
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The stock repair after the tree is replaced by the tree hook's own, which
# reads the constraints again once the tree stands, so that the port budgets
# follow it. The flow unsets SDC_FILE before the tree, so the hook gets the
# path under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_post.tcl
# An SRAM whose nearest free leaf buffer is farther than this gets the
# strongest buffer (clock_tree_post.tcl).
export SRAM_CLOCK_FAR_UM = 30
# The driver of a tree net that feeds SRAM buffers is sized up until the
# net's estimated slew at SS is within this (clock_tree_post.tcl).
export SRAM_FEED_SLEW_PS = 40
export PART_SDC = $(SDC_FILE)
export CLOCK_TRUNK_LAYERS = M5-M6

# Repair
# Hold is repaired 15 ps past zero, for the top's flat timing, which reads
# hold inside a block a few picoseconds worse than the block alone.
export HOLD_SLACK_MARGIN = 15
# Setup is repaired 10 ps past zero. The margin's upsizing also keeps the
# routed partition over the specification's utilization floor of 48%: with
# no margin it filled 47.9% of the core (run part-17), with this one 48.6%
# and +16.0 ps of setup on the flow's extraction (run part-19).
export SETUP_SLACK_MARGIN = 10

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_global_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_global_post.tcl

# Final
# A late clock gate's branch is brought in by threshold voltage on the
# routed layout (final_report_pre.tcl).
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_pre.tcl
export CLOCK_VT_PS = 5.0
export CLOCK_GATE_PS = 10.0
# Then every clock net with a pin over this slew at SS has its driver
# brought in by threshold voltage (final_clock_slew.tcl), 3 ps inside the
# specification's 50 ps.
export CLOCK_SLEW_TARGET_PS = 47.0
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_post.tcl
