# Supply mesh of the routed top
# The grid is taken up and built again from top_grid.tcl with the grade's
# mesh (TOP_MESH, and TOP_PART_MESH where M8 over the partitions differs).
# The grade's M8 straps end where pdngen trims the M7 straps as on the
# floorplan, and nothing on M8 or M9 carries a signal, so no cell or signal
# wire moves.
pdngen -ripup
pdngen -reset
source [file join [file dirname [info script]] top_grid.tcl]
set part_mesh [expr {[info exists ::env(TOP_PART_MESH)] ? $::env(TOP_PART_MESH) : ""}]
top_grid $::env(TOP_MESH) $part_mesh
pdngen
