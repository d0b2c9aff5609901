# Global routing

# The clock layers bind only the nets that drive cells of the tree, so the
# trunk keeps to M5 and M6 while the nets at the registers take the signal
# layers.
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# SRAM supply
# Each SRAM draws its current through its M4 bars, and the floorplan's
# straps over it left its supply 0.85% down at sign-off, against 0.5%. M5
# straps every 0.54 um instead of 1.35, and M6 straps over the SRAM that
# join them, are added here rather than in the floorplan, which would move
# the whole placement. The grid builder keeps the straps that stand.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name sram_supply -macro -cells fakeram7_64x28 -orient R0 \
  -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid sram_supply -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 1.2
add_pdn_stripe -grid sram_supply -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram_supply -layers {M4 M5}
add_pdn_connect -grid sram_supply -layers {M5 M6}
pdngen

# The added M5 straps narrow the way past the SRAM at the core's east edge,
# where global routing then overflowed by a track in a few places while the
# detailed router had room. M5 keeps less in reserve than the other layers.
set_global_routing_layer_adjustment M5 0.15
