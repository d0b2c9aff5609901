# The router's own design rule check of a routed DEF, with no routing
set_thread_count $::env(CHECK_THREADS)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
detailed_route -check_only -output_drc $::env(CHECK_REPORT) -bottom_routing_layer M1 -top_routing_layer M9
