# Picture of a top's supply grid from its DEF: the layers named in
# LAYOUT_LAYERS only, with no cells and no signal nets
#
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/render_mesh.tcl
# with LAYOUT_LEFS (technology LEF first), LAYOUT_DEF, LAYOUT_PNG and
# LAYOUT_LAYERS set, and optionally LAYOUT_PIXEL (microns per pixel).

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set pixel [expr {[info exists ::env(LAYOUT_PIXEL)] ? $::env(LAYOUT_PIXEL) : 0.25}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(LAYOUT_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -resolution $pixel -area $area $::env(LAYOUT_PNG)
