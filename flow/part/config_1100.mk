# ssbtx_part layout settings of the 1100 MHz grade: those of config.mk,
# and what the faster clock changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Placement
# Spare banks on a 6 by 7 grid, about 16 by 18 um apart, 462 cells or about
# 1.5% of the partition's planned 30,000. Every site lies within about 15 um
# of a bank. They are kept 4 um clear of the SRAMs, whose pins need the room
# for hold buffers.
export SPARE_BANKS_TCL = $(FLOW_SCRIPTS)/spare_banks.tcl
export SPARE_GRID = 6 7
export SPARE_MACRO_MARGIN = 4.0
export SPARE_CLOCK = clk
export SPARE_SCAN_ENABLE = scan_en

# Clock tree, routing and final stages
# The datapath gate's 1,999 registers came out 10.1 ps before the free
# clock's at SS (run g1100-part-02), so an early branch is handled as well
# as a late one.
export CLOCK_FREE_VT_PS = 5.0

# Repair
# Setup is repaired to zero; the grade's base meets the utilization floor
# without the 1.0 GHz layout's margin (48.2%, run g1100-part-05).
export SETUP_SLACK_MARGIN = 0
