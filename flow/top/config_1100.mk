# ssbtx layout settings of the 1100 MHz grade: those of config.mk, and
# what the faster clock changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Partitions of the grade
PART_VIEWS := $(PROJECT_ROOT)/build/g1100/flow/ssbtx_part

# Placement
# Spare banks beside the register set, the bridge, the AXI slave and the
# source in the west region, and two each in the north channel and the
# south strip, at a third and two thirds of the partition row.
export SPARE_BANKS_TCL = $(FLOW_SCRIPTS)/spare_banks.tcl
export SPARE_MODULES = u_regs u_bridge u_axi_slave u_source
export SPARE_POINTS = 173.6 142.6 309.2 142.6 173.6 4.5 309.2 4.5
export SPARE_MACRO_MARGIN = 1.0
export SPARE_CLOCK = clk
export SPARE_SCAN_ENABLE = scan_en

# Detailed routing
# The grade's aclk keeps 12 ps from clk at FF, so M8 is made denser over
# the whole top: 2 um straps, one pair every 6.98 um, whose outermost VSS
# edges stand where the floorplan's were and whose top VDD strap stays
# below the M7 ends, so that pdngen trims every M7 strap as on the
# floorplan. M9 as at 1.0 GHz.
export TOP_MESH = 2.0 1.0 6.98 4.2 2.0 1.0 6.0 3.868
export TOP_PART_MESH =
# At the operating configuration the partitions draw more, and two thirds
# of the top's drop lay on the partitions' M6 pin stripes between the M7
# joins, 10.8 um apart. After the mesh, each partition gets a copy of every
# core M7 strap that crosses it moved 5.4 um east, halfway to the next pair,
# cut to the partition's outline, with that strap's vias to the M6 pins and
# to M8 (flow/top/route_mesh_1100.tcl). A strap that would come within
# 0.1 um of a signal shape on M7 is left out; signal wires over each
# outline and a 0.5 um halo are listed in the route log.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/route_mesh_1100.tcl
export TOP_PART_M7 = 5.4 0.1 0.5

# Clock tree
# The grade's top balances aclk on the estimates alone, as when it was
# signed off (g1100-top-08: +6.3 ps at SS and -13.5 ps at FF routed, against
# +6.3 and -7.8 estimated).
export TOP_ACLK_SHIFT = 0 0
