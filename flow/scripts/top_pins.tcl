# ssbtx pin placement, from the partitions placed before it

source $::env(FLOW_SCRIPTS)/pin_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {double($::env(TOP_WEST_WIDTH))}]

# Centre of a partition pin in top coordinates, found from the placed
# partition and its abstract
proc part_pin_x {inst pin} {
  set box [[[$inst findITerm $pin] getMTerm] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + [lindex [$inst getLocation] 0]}]
  return [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssbtx_part"} {$inst getName} else continue
}]]

# South edge
# The DAC pins of sample 8p + j lie under partition p's sample pins of
# position j, I and Q bits of one sample side by side, so that the gather
# registers in the south strip sit on straight wires.
set south {}
set p 0
foreach name $partitions {
  set inst [$block findInst $name]
  for {set j 0} {$j < 8} {incr j} {
    set sample [expr {8 * $p + $j}]
    set centre [expr {([part_pin_x $inst "smp_i\[[expr {6 * $j}]\]"] + [part_pin_x $inst "smp_q\[[expr {6 * $j + 5}]\]"]) / 2}]
    for {set b 0} {$b < 6} {incr b} {
      set bit [expr {6 * $sample + $b}]
      lappend south [list "dac_i\[$bit\]" [expr {$centre + (2 * $b - 5.5) * 0.384}]]
      lappend south [list "dac_q\[$bit\]" [expr {$centre + (2 * $b - 4.5) * 0.384}]]
    }
  }
  incr p
}

# The clock enters at the foot of the middle channel, the same distance from
# the four partition clock pins.
set middle [expr {[llength $partitions] / 2}]
set clock_x [expr {([part_pin_x [$block findInst [lindex $partitions [expr {$middle - 1}]]] clk] \
  + [part_pin_x [$block findInst [lindex $partitions $middle]] clk]) / 2}]
lappend south [list clk $clock_x]
lappend south [list dac_valid [expr {$west / 2}]]
place_edge bottom M5 0.192 $south

# North edge
# AXI, its clock and reset, and the top's own scan chains enter over the west
# region. Each partition's scan ports lie straight above its own, so the
# chains cross the north channel rather than run along it.
set north {}
set axi [concat aclk aresetn scan_en]
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {$bterm getName} else continue
}]] {
  lappend axi $port
}
set own_chains $::env(SCAN_CHAINS)
for {set i 0} {$i < $own_chains} {incr i} {
  lappend axi "scan_in\[$i\]" "scan_out\[$i\]"
}
set step [expr {($west - 2.0) / [llength $axi]}]
set x 1.0
foreach port $axi {
  lappend north [list $port $x]
  set x [expr {$x + $step}]
}
set part_chains [llength [lsearch -all [lmap iterm [[$block findInst [lindex $partitions 0]] getITerms] {
  [$iterm getMTerm] getName
}] {scan_in*}]]
set p 0
foreach name $partitions {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction index]} {
      set top_port "scan_$direction\[[expr {$own_chains + $part_chains * $p + $index}]\]"
      lappend north [list $top_port [part_pin_x $inst $pin]]
    }
  }
  incr p
}
place_edge top M5 0.192 $north

# West edge
# The symbols enter between the two pattern SRAMs, in the middle of the edge.
set west_pins [concat rst_n sym_valid [port_bits sym_data]]
set height [expr {[$die dy] / double($dbu)}]
set y [expr {$height / 2 - [llength $west_pins] * 0.24 / 2}]
set pins {}
foreach port $west_pins {
  lappend pins [list $port $y]
  set y [expr {$y + 0.24}]
}
place_edge left M4 0.192 $pins
