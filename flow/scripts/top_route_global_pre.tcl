# Global routing

# Nets that drive cells of the clock tree (the trunk, the feeds, the delay
# lines and the upper levels of the tap trees) keep to M6 and M7, while the
# nets at the registers take the signal layers.
set_routing_layers -clock M6-M7

# Repairs on the global routes price them as extraction will.
source $::env(FLOW_SCRIPTS)/top_clock_util.tcl
estimates_after_extraction
