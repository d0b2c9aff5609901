# Picture of a routed layout from its DEF, with the clock nets drawn over
# the cells, by the OpenROAD GUI
#
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/render_routed.tcl
# with LAYOUT_LEFS (technology LEF first), LAYOUT_DEF and LAYOUT_PNG set,
# and optionally LAYOUT_PIXEL (microns per pixel).

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set pixel [expr {[info exists ::env(LAYOUT_PIXEL)] ? $::env(LAYOUT_PIXEL) : 0.1}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -resolution $pixel -area $area $::env(LAYOUT_PNG)
