# Picture of a layout from its DEF, drawn by the OpenROAD GUI
#
# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/render_layout.tcl
# with LAYOUT_LEFS (technology LEF first), LAYOUT_DEF and LAYOUT_PNG set, and
# optionally LAYOUT_PIXEL (microns per pixel), LAYOUT_POWER=1 to show the grid,
# and LAYOUT_GROUPS, up to eight instance name prefixes drawn in colours.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set pixel [expr {[info exists ::env(LAYOUT_PIXEL)] ? $::env(LAYOUT_PIXEL) : 0.1}]
set power [expr {[info exists ::env(LAYOUT_POWER)] && $::env(LAYOUT_POWER)}]

gui::set_display_controls "Nets/Power" visible $power
gui::set_display_controls "Nets/Ground" visible $power
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The DEF keeps the escapes of bus brackets in instance names, so a prefix
# such as g_position[3] is matched as written there.
if {[info exists ::env(LAYOUT_GROUPS)]} {
  set colour 0
  foreach prefix $::env(LAYOUT_GROUPS) {
    select -type Inst -name "[string map {[ {\\[} ] {\\]}} $prefix]*" -highlight $colour
    incr colour
  }
}

# Offscreen, the view has no size of its own, so the die is named as the area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -resolution $pixel -area $area $::env(LAYOUT_PNG)
