# Clock skew and insertion delays of the routed top, at one corner
#
# Run in the flow's environment with one corner in CORNERS, CLOCK_DB and
# CLOCK_SDC naming a database and its constraints in the results folder,
# CLOCK_SPEF its parasitics (global routes are estimated without it) and
# CLOCK_REPORT the report to write. Arrivals are the late ones of rising
# edges, derates included. The four partition clock pins must lie within
# PIN_SKEW_PS of each other. The partitions' registers are clocked at the
# pin's arrival plus the latency of the partition's timing view; the mean
# of the top's core registers must lie within BALANCE_PS of theirs, every
# top register and SRAM clock pin of clk within SPREAD_PS of that mean, and
# the mean of the aclk registers within MATCH_PS of it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_DB) $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(RESULTS_DIR)/$::env(CLOCK_SPEF)
} else {
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/top_clock_util.tcl

set corner $::env(CORNERS)
set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
set failed 0
set means {}

proc verdict {report pass text} {
  set line "CLOCK [expr {$pass ? "PASS" : "FAIL"}] $text"
  puts $report $line
  puts $line
  return [expr {!$pass}]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Partition clock pins
set files $::env([string toupper $corner]_LIB_FILES)
set pins {}
set latencies {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssbtx_part"} {$inst getName} else continue
}]] {
  set pin [get_pins $inst/clk]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set latency [view_latency $files max $slew]
  lappend pins $arrival
  lappend latencies [expr {$arrival + $latency}]
  puts $report [format "%-10s clk pin %.1f ps, slew %.1f ps, view latency %.1f ps, registers %.1f ps" \
    $inst $arrival $slew $latency [expr {$arrival + $latency}]]
}
if {[llength $pins] != 4} {
  set failed [verdict $report 0 "pins: [llength $pins] partitions, not 4"]
  close $report
  puts "CLOCK FAIL corner $corner"
  exit
}
lassign [spread $pins] low pin_mean high
incr failed [verdict $report [expr {$high - $low <= $::env(PIN_SKEW_PS)}] \
  [format "pins: the partition clock pins lie %.1f ps apart, at most %s ps" [expr {$high - $low}] $::env(PIN_SKEW_PS)]]
set part_mean [lindex [spread $latencies] 1]

# Top registers and SRAMs, by clock
foreach clock {clk aclk} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "ssbtx_part"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
      incr failed [verdict $report 0 "arrival: none at [get_full_name $pin]"]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list [get_full_name $pin] $arrival]
    } else {
      lappend registers [list [get_full_name $pin] $arrival]
    }
  }
  if {![llength $registers]} {
    incr failed [verdict $report 0 "registers: none on $clock"]
    continue
  }
  lassign [spread [lmap entry $registers {lindex $entry 1}]] low mean high
  dict set means $clock $mean
  puts $report [format "%-4s %4d registers: min %.1f  mean %.1f  max %.1f ps" $clock [llength $registers] $low $mean $high]
  foreach entry $srams {
    puts $report [format "%-4s SRAM %s: %.1f ps" $clock {*}$entry]
  }
  if {$clock eq "clk"} {
    incr failed [verdict $report [expr {abs($mean - $part_mean) <= $::env(BALANCE_PS)}] \
      [format "balance: the top's registers at %.1f ps, the partitions' at %.1f ps, at most %s ps apart" \
        $mean $part_mean $::env(BALANCE_PS)]]
    set worst ""
    foreach entry [concat $registers $srams] {
      lassign $entry name arrival
      if {$worst eq "" || abs($arrival - $mean) > $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_name $name
      }
    }
    incr failed [verdict $report [expr {$worst <= $::env(SPREAD_PS)}] \
      [format "spread: %s lies %.1f ps from the mean, at most %s ps" $worst_name $worst $::env(SPREAD_PS)]]
  }
}
if {[dict exists $means clk] && [dict exists $means aclk]} {
  set off [expr {[dict get $means aclk] - [dict get $means clk]}]
  incr failed [verdict $report [expr {abs($off) <= $::env(MATCH_PS)}] \
    [format "aclk: its registers %+.1f ps from those of clk, at most %s ps" $off $::env(MATCH_PS)]]
}
close $report
puts "CLOCK [expr {$failed ? "FAIL" : "PASS"}] corner $corner"
