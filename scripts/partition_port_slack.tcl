# Worst slack through the partitions' ports, flat or on the timing model

set setup $::env(PORT_SETUP)
set files [concat $::env(PORT_TOP) $::env(PORT_PART) $::env(PORT_SDC)]
foreach file $files {
  set written($file) [file mtime $file]
}

# libraries and netlists
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
lassign $::env(PORT_TOP) top_netlist top_spef
switch $setup {
  flat {
    lassign $::env(PORT_PART) part_netlist part_spef
    read_verilog $part_netlist
  }
  model {
    read_liberty $::env(PORT_PART)
  }
  default {
    error "PORT_SETUP must be flat or model, not $setup"
  }
}
read_verilog $top_netlist
link_design ssbtx
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-18} {
  error "the libraries' time unit is not 1 ps"
}

# parasitics
read_spef $top_spef
set partitions [get_cells -filter "ref_name == ssbtx_part" *]
if {![llength $partitions]} {
  error "no instance of ssbtx_part in the top"
}
if {$setup eq "flat"} {
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $part_spef
  }
}

# The constraints take the port budgets from the built tree. They are read
# after the parasitics, as in sign-off, so that the budgets' reference
# register is chosen on the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# data ports and the leaf pins on their wires
proc wire_pins {pin} {
  set pins {}
  set iterator [[get_nets -of_objects $pin] connected_pin_iterator]
  while {[$iterator has_next]} {
    set connected [$iterator next]
    if {[$connected is_leaf]} {
      lappend pins $connected
    }
  }
  $iterator finish
  return $pins
}

foreach direction {input output} {
  set ports($direction) {}
  set port_of($direction) {}
  foreach pin [get_pins -of_objects $partitions -filter "direction == $direction"] {
    set wire [wire_pins $pin]
    if {[llength [concat {*}[lmap leaf [concat $pin $wire] {get_property $leaf clocks}]]]} continue
    lappend ports($direction) $pin
    set instance_of([get_full_name $pin]) [get_full_name [get_cells -of_objects $pin]]
    foreach leaf $wire {
      dict lappend port_of($direction) [get_full_name $leaf] [get_full_name $pin]
    }
  }
}

# Flat, a port is a hierarchical pin, which no path lists. A path is
# matched to the port whose wire holds two of its consecutive pins, the one
# inside the port's own instance, because one top net often feeds several
# partitions.
proc crossing {path_end direction} {
  set ports $::port_of($direction)
  set previous ""
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set inside [expr {$direction eq "input" ? $name : $previous}]
    if {[dict exists $ports $name] && [dict exists $ports $previous]} {
      foreach port [dict get $ports $name] {
        if {$port in [dict get $ports $previous] && [string first $::instance_of($port)/ $inside] == 0} {
          return $port
        }
      }
    }
    set previous $name
  }
  return "unknown"
}

# worst path of each figure
proc note {text} {
  set report [open $::env(PORT_REPORT) a]
  puts $report $text
  close $report
}

close [open $::env(PORT_REPORT) w]
note "$setup $::env(PORT_NAME): [llength $partitions] partitions, [llength $ports(input)] input and [llength $ports(output)] output data ports"
report_parasitic_annotation >> $::env(PORT_REPORT)

# The top's port budgets count from the mean clock arrival, which differs
# between the flat and the model setup because their registers differ.
foreach clock [all_clocks] {
  note [format "mean arrival of %s: %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

set summary {}
set failed 0
foreach direction {input output} {
  foreach {check delay} {setup max hold min} {
    set label "$setup $::env(PORT_NAME) $direction $check"
    set worst {}
    foreach path_end [find_timing_paths -through $ports($direction) -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "PORTSLACK ERROR $label: slack '$slack' is no figure"
        set failed 1
        continue
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      puts "PORTSLACK ERROR $label: no constrained path"
      set failed 1
      continue
    }
    set port [crossing $worst $direction]
    if {$port eq "unknown"} {
      puts "PORTSLACK ERROR $label: the worst path crosses no $direction port"
      set failed 1
    }
    lappend summary [format "PORTSLACK %s %.1f ps through %s from %s to %s" $label [get_property $worst slack] $port \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    note "\n$label"
    report_checks -through $ports($direction) -path_delay $delay -fields {slew cap} -digits 1 >> $::env(PORT_REPORT)
  }
}

# A flow run may rewrite the inputs while they are read.
foreach file $files {
  if {[file mtime $file] != $written($file)} {
    puts "PORTSLACK ERROR $file changed during the run"
    set failed 1
  }
}

foreach line $summary {
  puts $line
  note $line
}
exit $failed
