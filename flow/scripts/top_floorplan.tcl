# ssbtx floorplan: scan flops, partitions and pattern SRAMs

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Partition and SRAM origins go on a 48 nm step, so that their M4 and M5
# pins fall on the top's tracks.
proc on_step {value} {
  return [expr {round($value / 0.048) * 0.048}]
}

# Partitions
# They stand in a row in sample order over the south strip, west region
# first, with the channels between them.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssbtx_part"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width [microns [$master getWidth]]
set part_height [microns [$master getHeight]]
set x [on_step $::env(TOP_WEST_WIDTH)]
set y [on_step $::env(TOP_SOUTH_STRIP)]
set pitch [on_step [expr {$part_width + $::env(TOP_PART_CHANNEL)}]]
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $pitch}]
}

# The die leaves the north channel over the row and the spare strip east of
# it for the wires from partition 3 back to partition 0.
set north [expr {[microns [$die yMax]] - $y - $part_height}]
set east [expr {[microns [$die xMax]] - ($x - $pitch + $part_width)}]
if {$north < 0 || $north > 10.0005 || $east < 7.9995 || $east > 10.0005} {
  error [format "die does not fit the partitions: north channel %.2f um, east strip %.2f um" $north $east]
}
puts [format "Partitions at %.3f um pitch, north channel %.2f um, east strip %.2f um" $pitch $north $east]

# Pattern SRAMs
# Both stand against the west edge, mirrored so that their pins face the
# west region's logic, one under and one over the symbol inputs, which
# enter between them.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set core [$block getCoreArea]
set sram_height [microns [[[$block findInst [lindex $srams 0]] getMaster] getHeight]]
set sram_x [on_step [expr {[microns [$core xMin]] + 1.0}]]
set lower [on_step [expr {$y + 2.0}]]
set upper [on_step [expr {$y + $part_height - $sram_height - 2.0}]]
foreach name $srams sram_y [list $lower $upper] {
  place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation MY -exact
}
