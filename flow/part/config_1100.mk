# ssbtx_part layout settings of the 1100 MHz grade: those of config.mk,
# and what the faster clock changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
