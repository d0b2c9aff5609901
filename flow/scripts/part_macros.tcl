# ssbtx_part correction SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set column_width [expr {[$core dx] / double($dbu) / $::env(PART_COLUMNS)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != $::env(PART_COLUMNS) / 2} {
  error "expected one SRAM for every two columns, found [llength $srams]"
}

# SRAM k serves positions 2k and 2k + 1 and stands unrotated at the east
# side of their two columns, so its pins on the west edge face that logic.
# The SRAMs sit where the tap sums meet the correction, about the middle of
# the core. Neighbours are staggered by 14% of the core height, so that the
# rows in front of each pin edge stay open for the hold buffers.
set heights {0.56 0.42}
set k 0
foreach name $srams {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$core_x0 + (2 * $k + 2) * $column_width - $width}]
  set x [expr {$core_x0 + floor(($x - $core_x0) / 0.054) * 0.054}]
  # Pins on M4 need the origin on a multiple of 2.16 um, the common step of
  # the M4 tracks and the rows.
  set y [expr {$core_y0 + [lindex $heights [expr {$k % 2}]] * $core_height - $height / 2}]
  set y [expr {round($y / 2.16) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  incr k
}
