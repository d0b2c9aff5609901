# Supply mesh of the routed top
# The grid is taken up and built again from top_grid.tcl with the grade's
# mesh (TOP_MESH). Below M8 it comes out as the floorplan's, since the M8
# straps end where pdngen trims every M7 strap to the same length, and
# nothing on M8 or M9 carries a signal, so no cell or signal wire moves.
pdngen -ripup
pdngen -reset
source [file join [file dirname [info script]] top_grid.tcl]
top_grid $::env(TOP_MESH)
pdngen
