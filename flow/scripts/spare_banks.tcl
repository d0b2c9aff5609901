# Spare-cell banks, after the first global placement and before scan stitching
#
# Each bank is one row of abutted gates with a tie-low cell for every input
# and a scan flop on the free clock, placed FIXED so that the placement that
# follows works round it. The flop joins the chains like any other flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Bank contents, in placement order from west to east
set bank_kinds {tielo nand2 nor2 aoi22 oai21 xor2 inv1 inv2 buf2 flop tiehi}
set bank_masters {
  tielo TIELOx1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L
}

# Two free sites between cells leave the pins reachable for a later change.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {2 * $site_width}]
set bank_width 0
foreach kind $bank_kinds {
  set master [$db findMaster [dict get $bank_masters $kind]]
  if {$master eq "NULL"} {
    error "spare master [dict get $bank_masters $kind] not found"
  }
  incr bank_width [expr {[$master getWidth] + $gap}]
}

# Bank targets in microns: a regular grid over the core, or named modules'
# centres and given points
set core [$block getCoreArea]
set targets {}
if {[info exists ::env(SPARE_GRID)]} {
  lassign $::env(SPARE_GRID) columns rows
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list \
        [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns - $bank_width / 2}] \
        [expr {[$core yMin] + ($row + 0.5) * $core_height / $rows}]]
    }
  }
}
if {[info exists ::env(SPARE_MODULES)]} {
  foreach module $::env(SPARE_MODULES) {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match "${module}.*" [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      error "spare bank module $module has no cells"
    }
    lappend targets [list [expr {$sum_x / $count - $bank_width / 2}] [expr {$sum_y / $count}]]
  }
}
if {[info exists ::env(SPARE_POINTS)]} {
  foreach {x y} $::env(SPARE_POINTS) {
    lappend targets [list [expr {round($x * $dbu) - $bank_width / 2}] [expr {round($y * $dbu)}]]
  }
}
if {[llength $targets] == 0} {
  error "spare banks: no SPARE_GRID, SPARE_MODULES or SPARE_POINTS"
}

# Blocked spans of each row: fixed cells, and macros with a margin for the
# hold buffers at their pins
set macro_margin [expr {round($::env(SPARE_MACRO_MARGIN) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $macro_margin : 0}]
  lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_free_spans {row blocked} {
  set box [$row getBBox]
  set spans {}
  foreach b $blocked {
    lassign $b x0 y0 x1 y1
    if {$y1 > [$box yMin] && $y0 < [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
      lappend spans [list $x0 $x1]
    }
  }
  set free {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend free [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend free [list $start [$box xMax]]
  }
  return $free
}

# Nearest free span of the bank's width to each target, in Manhattan
# distance, on the site grid
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable_net [[$block findBTerm $::env(SPARE_SCAN_ENABLE)] getNet]
set bank 0
foreach target $targets {
  lassign [lmap value $target {expr {round($value)}}] target_x target_y
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set origin [$box xMin]
    set dy [expr {abs([$box yMin] - $target_y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} {
      continue
    }
    foreach span [row_free_spans $row $blocked] {
      lassign $span x0 x1
      set x0 [expr {$origin + int(ceil(double($x0 - $origin) / $site_width)) * $site_width}]
      set x1 [expr {$origin + int(floor(double($x1 - $origin) / $site_width)) * $site_width}]
      if {$x1 - $x0 < $bank_width} {
        continue
      }
      set x [expr {min(max($target_x, $x0), $x1 - $bank_width)}]
      set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
      set distance [expr {abs($x - $target_x) + $dy}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $row]
      }
    }
  }
  if {$best eq {}} {
    error "no room for spare bank $bank"
  }
  lassign $best distance x row
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  lappend blocked [list $x $y [expr {$x + $bank_width}] [expr {$y + [[$row getBBox] dy]}]]

  # Cells, the tie-low net on every input, and the flop on the free clock
  set name [format "spare_%02d" $bank]
  set low [odb::dbNet_create $block "${name}_lo"]
  foreach kind $bank_kinds {
    set master [$db findMaster [dict get $bank_masters $kind]]
    set inst [odb::dbInst_create $block $master "${name}_$kind"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [expr {[$master getWidth] + $gap}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "flop"} {
        switch $pin {
          D {$iterm connect $low}
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_enable_net}
        }
      } elseif {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  puts [format "SPARE bank %s at (%.3f, %.3f) um, %.2f um from its target" $name \
    [expr {double([lindex $best 1]) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
  incr bank
}

global_connect
puts "SPARE $bank banks of [llength $bank_kinds] cells"
