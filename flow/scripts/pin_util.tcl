# Pin placement helpers shared by the partition and the top

# Bits of a bus port in index order, or the scalar port of that name
proc port_bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set term [$bterm getName]
    if {$term eq $name} {
      return [list $term]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $term -> base index] && $base eq $name} {
      lappend found [list $index $term]
    }
  }
  if {![llength $found]} {
    error "no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc port_index {term} {
  regexp {\[(\d+)\]$} $term -> index
  return $index
}

# Places pins along one die edge at their wanted positions, in order, on the
# layer's tracks and at least pitch apart. Pins that crowd are pushed along
# the edge, never dropped.
proc place_edge {edge layer pitch pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {top bottom}} {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set high [$die xMax]
    set fixed [expr {$edge eq "top" ? [$die yMax] : [$die yMin]}]
  } else {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set high [$die yMax]
    set fixed [expr {$edge eq "right" ? [$die xMax] : [$die xMin]}]
  }
  set tracks [lsort -integer $tracks]
  set step [expr {round($pitch * $dbu)}]
  set next [expr {$low + $step}]
  set track 0
  foreach pin [lsort -real -index 1 $pins] {
    lassign $pin name wanted
    set want [expr {max(round($wanted * $dbu), $next)}]
    while {$track < [llength $tracks] && [lindex $tracks $track] < $want} {
      incr track
    }
    set position [lindex $tracks $track]
    if {$position eq "" || $position > $high - $step} {
      error "pins of the $edge edge run past its end at $name"
    }
    if {$edge in {top bottom}} {
      set location [list [expr {$position / double($dbu)}] [expr {$fixed / double($dbu)}]]
    } else {
      set location [list [expr {$fixed / double($dbu)}] [expr {$position / double($dbu)}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set next [expr {$position + $step}]
  }
}
