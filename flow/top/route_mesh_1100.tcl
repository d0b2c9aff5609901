# Supply mesh of the grade's routed top, with M7 straps added over the
# partitions
# The mesh is built again as for every top (top_route_mesh.tcl). Then each
# partition gets M7 straps between the core's full-height ones, each a copy
# of a core strap moved by TOP_PART_M7's shift, cut to the partition's
# outline, with a via to each M6 pin of its net that it crosses and copies
# of that strap's vias to the M8 straps above. The core's straps, the channels and the west
# region keep their shapes: every added shape lies inside a partition's
# outline. The routed signal wires on M7 over each outline and its halo
# are listed first, and a strap that would come nearer to one, or to
# another supply strap on M7, than the clearance is not laid (design
# review H3).
source [file join [file dirname [info script]] .. scripts top_route_mesh.tcl]

# The routed top before and after the step, for the comparison of the two
# (scripts/check_part_straps.py)
write_def $::env(RESULTS_DIR)/5_2_route_mesh.def

# TOP_PART_M7: the shift in x of the added straps from the core's (um), the
# clearance to any signal shape on M7 (um) and the halo of the listing (um)
lassign $::env(TOP_PART_M7) part_m7_shift part_m7_clearance part_m7_halo

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set shift [expr {round($part_m7_shift * $dbu)}]
set clearance [expr {round($part_m7_clearance * $dbu)}]
set halo [expr {round($part_m7_halo * $dbu)}]

# Partition outlines
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssbtx_part"} {
    set box [$inst getBBox]
    lappend outlines [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $outlines] != 4} {
  error "part M7: [llength $outlines] partitions found, 4 expected"
}

# Layers of a wire's shape or a special box, M7 for a wire on it, M6-M7 or
# M7-M8 for a via
proc part_m7_shape_layers {shape {special 0}} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [expr {$special ? [$shape getBlockVia] : [$shape getVia]}]
    }
    return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
  }
  return [[$shape getTechLayer] getName]
}

# Signal shapes on M7 over each outline and its halo
set signal_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    set layers [part_m7_shape_layers $shape]
    if {$layers ni {M7 M6-M7 M7-M8}} {
      continue
    }
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    lappend signal_shapes $rect
    foreach outline $outlines {
      lassign $outline name x0 y0 x1 y1
      lassign $rect a0 b0 a1 b1
      if {$a1 > $x0 - $halo && $a0 < $x1 + $halo && $b1 > $y0 - $halo && $b0 < $y1 + $halo} {
        puts [format "part M7: signal %s %s %s over %s (%.3f %.3f) (%.3f %.3f)" \
          [$net getName] $layers [expr {[$shape isVia] ? "via" : "wire"}] $name \
          [expr {$a0 / double($dbu)}] [expr {$b0 / double($dbu)}] [expr {$a1 / double($dbu)}] [expr {$b1 / double($dbu)}]]
      }
    }
  }
}

proc part_m7_within {rect boxes} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$a0 <= $x0 && $x1 <= $a1 && $b0 <= $y0 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

proc part_m7_clear {rect shapes clearance} {
  lassign $rect x0 y0 x1 y1
  foreach shape $shapes {
    lassign $shape a0 b0 a1 b1
    if {$a1 + $clearance > $x0 && $a0 - $clearance < $x1 && $b1 + $clearance > $y0 && $b0 - $clearance < $y1} {
      return 0
    }
  }
  return 1
}

# The M6 pins of each partition, by net
proc part_m7_pins {block name net_name} {
  set inst [$block findInst $name]
  if {[$inst getOrient] ne "R0"} {
    error "part M7: $name is not placed north"
  }
  lassign [$inst getOrigin] ox oy
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend boxes [list [expr {[$box xMin] + $ox}] [expr {[$box yMin] + $oy}] \
          [expr {[$box xMax] + $ox}] [expr {[$box yMax] + $oy}]]
      }
    }
  }
  return $boxes
}

# The core's full-height M7 straps, their vias and the M8 straps, by net.
# A copy of a strap gets a via to every M6 pin of its net in the partition
# that it crosses whole, of the kind that joins the core's straps to those
# pins, and copies of the strap's vias to M8 that land, moved, on an M8
# strap of the net.
set strap_width [expr {round(0.544 * $dbu)}]
# every M7 shape of either supply net, which a new strap keeps the
# clearance from, the new ones included as they are laid
set supply_m7 {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
        lappend supply_m7 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set straps 0
set vias 0
set skipped 0
set vias_left 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stripes {}
  set m8_vias {}
  set m8_boxes {}
  set pin_via ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers [part_m7_shape_layers $sbox 1]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        if {$layers eq "M7-M8"} {
          lappend m8_vias $sbox
        } elseif {$layers eq "M6-M7" && $pin_via eq "" && [$sbox getDX] == $strap_width} {
          foreach outline $outlines {
            if {[part_m7_within $box [list [lrange $outline 1 4]]]} {
              set pin_via [$sbox getTechVia]
              if {$pin_via eq "NULL"} {
                set pin_via [$sbox getBlockVia]
              }
              lassign [$sbox getViaXY] pin_via_x pin_via_y
              set pin_via_box [list [expr {[$sbox xMin] - $pin_via_x}] [expr {[$sbox yMin] - $pin_via_y}] \
                [expr {[$sbox xMax] - $pin_via_x}] [expr {[$sbox yMax] - $pin_via_y}]]
              break
            }
          }
        }
      } elseif {$layers eq "M7" && [$sbox getDX] == $strap_width} {
        lappend stripes $box
      } elseif {$layers eq "M8"} {
        lappend m8_boxes $box
      }
    }
  }
  if {$pin_via eq ""} {
    error "part M7: no $net_name via joins a core M7 strap to a partition's M6 pin"
  }
  set new_swire [odb::dbSWire_create $net ROUTED]
  foreach stripe $stripes {
    lassign $stripe sx0 sy0 sx1 sy1
    foreach outline $outlines {
      lassign $outline name x0 y0 x1 y1
      if {$sy0 > $y0 || $sy1 < $y1} {
        continue
      }
      set rect [list [expr {$sx0 + $shift}] $y0 [expr {$sx1 + $shift}] $y1]
      lassign $rect nx0 ny0 nx1 ny1
      if {$nx0 < $x0 || $nx1 > $x1} {
        continue
      }
      if {![part_m7_clear $rect $signal_shapes $clearance]} {
        puts [format "part M7: no %s strap at x %.3f over %s, a signal shape is nearer than %.3f um" \
          $net_name [expr {($nx0 + $nx1) / 2.0 / $dbu}] $name $part_m7_clearance]
        incr skipped
        continue
      }
      if {![part_m7_clear $rect $supply_m7 $clearance]} {
        puts [format "part M7: no %s strap at x %.3f over %s, a supply strap on M7 is nearer than %.3f um" \
          $net_name [expr {($nx0 + $nx1) / 2.0 / $dbu}] $name $part_m7_clearance]
        incr skipped
        continue
      }
      lappend supply_m7 $rect
      odb::dbSBox_create $new_swire $m7 $nx0 $ny0 $nx1 $ny1 STRIPE
      incr straps
      set centre [expr {($nx0 + $nx1) / 2}]
      # vias to the partition's M6 pins
      foreach pin [part_m7_pins $block $name $net_name] {
        lassign $pin px0 py0 px1 py1
        set vy [expr {($py0 + $py1) / 2}]
        lassign $pin_via_box b0 c0 b1 c1
        set box [list [expr {$centre + $b0}] [expr {$vy + $c0}] [expr {$centre + $b1}] [expr {$vy + $c1}]]
        if {![part_m7_within $box [list $pin]] || ![part_m7_within $box [list $rect]]} {
          incr vias_left
          continue
        }
        odb::dbSBox_create $new_swire $pin_via $centre $vy STRIPE
        incr vias
      }
      # copies of the strap's vias to M8
      set old_centre [expr {($sx0 + $sx1) / 2}]
      foreach sbox $m8_vias {
        lassign [$sbox getViaXY] vx vy
        if {$vx != $old_centre || [$sbox yMin] < $ny0 || [$sbox yMax] > $ny1} {
          continue
        }
        set moved [list [expr {[$sbox xMin] + $shift}] [$sbox yMin] [expr {[$sbox xMax] + $shift}] [$sbox yMax]]
        if {![part_m7_within $moved $m8_boxes]} {
          incr vias_left
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        odb::dbSBox_create $new_swire $via [expr {$vx + $shift}] $vy STRIPE
        incr vias
      }
    }
  }
}
puts "part M7: $straps straps and $vias vias added over the partitions, $skipped columns left out,\
  $vias_left vias left out, since they would not lie wholly on a pin or M8 strap of their net"
write_def $::env(RESULTS_DIR)/5_2_route_straps.def
