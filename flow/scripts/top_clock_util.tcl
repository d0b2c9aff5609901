# Clock network helpers of the top's tree hook and clock report

# Has the estimates follow the extraction rules, by the router's own
# fragment that ESTIMATES_TCL names. Without it the estimates price the
# long clock wires higher than extraction does, and the balance of aclk
# against clk moves by some 20 ps after routing.
proc estimates_after_extraction {} {
  if {[info exists ::env(ESTIMATES_TCL)] && [file exists $::env(ESTIMATES_TCL)]} {
    uplevel #0 [list source $::env(ESTIMATES_TCL)]
  } else {
    puts "WARNING: no ESTIMATES_TCL; the estimates keep the platform's wire values"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Clock pins behind a net: those of registers and SRAMs, through the tree's
# buffers and the clock gates
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend found {*}[tree_sinks [output_net $inst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The partition's clock latency in its timing view: the given
# max_clock_tree_path or min_clock_tree_path (kind max or min) of its clk
# pin at the given slew, from the first of the Liberty files that is the
# partition's
proc view_latency {files kind slew} {
  set lib ""
  foreach file $files {
    if {$lib eq "" && [string match *ssbtx_part* [file tail $file]]} {
      set lib $file
    }
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set at [string first {pin("clk")} $text]
  set at [string first "${kind}_clock_tree_path" $text $at]
  if {$at < 0} {
    error "no ${kind}_clock_tree_path on clk in $lib"
  }
  regexp -start $at {cell_rise\((\w+)\)[^"]*values\("([^"]*)"} $text -> template values
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]*)"} $text -> index
  set slews [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set low [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}

# Rising-edge arrival at a pin, max late at the slow corner or min early at
# the fast one
proc arrival {iterm kind} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_${kind}_rise]
}

proc mean_arrival {iterms kind} {
  set values [lmap iterm $iterms {arrival $iterm $kind}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
