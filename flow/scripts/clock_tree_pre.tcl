# Preparation of the placed partition for the clock tree

# The platform prices clock wires at the average of all layers, while the
# trunk runs on M5 and M6.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the registers. They are taken off the clock here and hung on
# the register tree after it is built (clock_tree_post.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [$inst getName]
    $pin disconnect
  }
}
puts "Clock pins of [llength $::sram_clocks] SRAMs disconnected for the tree"

# Scan outputs
# A chain ends on the flop that the stitching found last, and the port then
# hangs at the end of that flop's functional buffer tree, which can be
# deep. Each scan output gets a cell of its own at the flop instead, and
# the port's old buffer goes with every buffer that it leaves unloaded.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc remove_unloaded {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set net [$input getNet]
  set dead [$output getNet]
  odb::dbInst_destroy $inst
  if {$dead ne "NULL" && ![llength [$dead getITerms]] && ![llength [$dead getBTerms]]} {
    odb::dbNet_destroy $dead
  }
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    remove_unloaded [$driver getInst]
  }
}

set db [ord::get_db]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set inverted 0
  set first ""
  set driver [driver_of $net]
  while {[regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
    if {$first eq ""} {
      set first [$driver getInst]
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$first eq ""} {
    continue
  }
  set source [$driver getNet]
  set master [$db findMaster [expr {$inverted ? "INVx3_ASAP7_75t_R" : "BUFx3_ASAP7_75t_R"}]]
  regexp {\[(\d+)\]} [$bterm getName] -> index
  set cell [odb::dbInst_create $block $master "scan_out_driver_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$cell findITerm A] connect $source
  [$cell findITerm Y] connect $port_net
  lassign [[$driver getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $bterm disconnect
  $bterm connect $port_net
  remove_unloaded $first
  puts "[$bterm getName] driven from [[$driver getInst] getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
global_connect
