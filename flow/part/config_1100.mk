# ssbtx_part layout settings of the 1100 MHz grade: those of config.mk,
# and what the faster clock changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree, routing and final stages
# The datapath gate's 1,999 registers came out 10.1 ps before the free
# clock's at SS (run g1100-part-02), so an early branch is handled as well
# as a late one.
export CLOCK_FREE_VT_PS = 5.0
