# Routing session of the metal-only ECO

# Only the nets of the ECO are regular nets in the scratch DEF, and every
# other net stands in it as special wiring, which the router leaves as it
# is. The session therefore reads that DEF, not the base's database.
set_thread_count $::env(ECO_THREADS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

# Layers
set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.25

# Routing
global_route -guide_file $::env(ECO_WORK)/route.guide -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
