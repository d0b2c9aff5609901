# Slew of every pin on a clock path of a routed level, at one corner in one mode
#
# Run in the flow's environment with one corner in CORNERS, CLOCK_DB naming
# the database in the results folder, CLOCK_SPEF the full path of sign-off's
# parasitics of the level at that corner, CLOCK_MODE_SDC the full path of
# the mode's sign-off constraints,
# CLOCK_SLEW_PS the specification's clock slew limit and CLOCK_SLEW_REPORT
# the report to write. The pins are those of the clock network from each
# clock's source port: the port, every driver and load on its nets, through
# buffers, inverters and clock gates, down to the clock pins of registers,
# SRAMs and partitions. Each pin's slew is the larger of its rising and
# falling ones. Every pin must lie within the limit, and the constraints
# must set the same limit on clock paths (set_max_transition -clock_path),
# as the long-life grade fragment does; a pin without a slew fails.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_DB)
read_sdc $::env(CLOCK_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: sign-off's own extraction of the level for this corner, so
# that each slew is the one that sign-off's timing reads.
set spef $::env(CLOCK_SPEF)
set parasitics $spef
read_spef $spef
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set limit $::env(CLOCK_SLEW_PS)
set mode [file rootname [file tail $::env(CLOCK_MODE_SDC)]]
set block [ord::get_db_block]
set failed 0
set lines {}

# The constraints' own limit on clock paths: the line that sets it, read
# from the mode's constraints and the files that they source
proc sdc_clock_limits {file} {
  set limits {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
      lappend limits $value
    } elseif {[regexp {^\s*source\s+\[file join \$constraints (\S+)\]} $line -> name]} {
      lappend limits {*}[sdc_clock_limits [file join [file dirname $file] $name]]
    }
  }
  return $limits
}
set sdc_limits [sdc_clock_limits $::env(CLOCK_MODE_SDC)]
if {[llength $sdc_limits] != 1 || [lindex $sdc_limits 0] != $limit} {
  lappend lines "CLOCK SLEW FAIL constraints: the clock-path limits set are {$sdc_limits}, where one of $limit ps is expected"
  incr failed
}

# Nets of the clock network from the clock source ports
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend lines "CLOCK SLEW FAIL network: clock [get_name $clock] has no source port net ([get_full_name $source])"
      incr failed
      continue
    }
    lappend front [$bterm getNet]
  }
}
set nets {}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set output [$inst findITerm Y]
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
  set front $next
}

# Each pin's slew, the larger edge, in ps
proc pin_slew {pin} {
  set worst ""
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}

set slews {}
dict for {name net} $nets {
  set pins {}
  foreach bterm [$net getBTerms] {
    lappend pins [get_ports [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend lines "CLOCK SLEW FAIL network: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr failed
      continue
    }
    lappend pins $pin
  }
  foreach pin $pins {
    set slew [pin_slew $pin]
    set pin_name [get_full_name $pin]
    if {$slew eq "" || $slew > 1e20} {
      lappend lines "CLOCK SLEW FAIL network: no slew at $pin_name"
      incr failed
      continue
    }
    dict set slews $pin_name $slew
  }
}

# Every driver on the clock network must have its parasitics from the file,
# or its slews would be those of a net with no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach word [lrange [split [sta::redirect_string_end] "\n"] 1 end] {
  set word [string map {\\ {}} [string trim $word]]
  if {$word ne ""} {
    dict set unannotated $word 1
  }
}
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal] && [dict exists $unannotated [string map {\\ {}} $pin_name]]} {
      lappend lines "CLOCK SLEW FAIL parasitics: the driver $pin_name of clock net $name has none in $parasitics"
      incr failed
    }
  }
}

set over {}
dict for {name slew} $slews {
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
set over [lsort -real -decreasing -index 1 $over]
set ranked [lsort -real -decreasing -stride 2 -index 1 $slews]

set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report "mode $mode, corner $corner: [dict size $nets] clock nets, [dict size $slews] pins, limit $limit ps"
puts $report "parasitics: $parasitics"
puts $report ""
puts $report "slowest pins, ps:"
foreach {name slew} [lrange $ranked 0 39] {
  puts $report [format "  %8.2f  %s" $slew $name]
}
puts $report ""
foreach line $lines {
  puts $report $line
  puts $line
}
if {![dict size $slews]} {
  set line "CLOCK SLEW FAIL network: no clock pin found"
  incr failed
} elseif {[llength $over]} {
  set line [format "CLOCK SLEW FAIL pins: %d over %s ps at %s in %s, worst %s %.2f ps" \
    [llength $over] $limit $corner $mode {*}[lindex $over 0]]
  incr failed
  foreach entry $over {
    puts $report [format "  over: %8.2f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
} else {
  set line [format "CLOCK SLEW PASS pins: %d clock pins within %s ps at %s in %s, worst %s %.2f ps" \
    [dict size $slews] $limit $corner $mode {*}[lrange $ranked 0 1]]
}
puts $report $line
puts $line
close $report
puts "CLOCK SLEW [expr {$failed ? "FAIL" : "PASS"}] mode $mode corner $corner"
