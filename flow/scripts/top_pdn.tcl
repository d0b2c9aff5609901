# ssbtx power grid of the floorplan

# Each net has an M8 and an M9 strap every 10 um: at 20 um the mesh and the
# 20 um of strap between the west edge and the first bumps cost 13.5 mV at
# the pattern SRAMs with the top's own power alone (run top-13). The cells
# and signal wires are laid out on this grid; a grade that needs a stronger
# mesh builds it after detailed routing (top_route_mesh.tcl), since any
# change of the grid here moves the placement.
source [file join [file dirname [info script]] top_grid.tcl]
top_grid {1.6 1.6 10.0 4.0 1.6 1.6 10.0 7.0}
