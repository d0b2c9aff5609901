# Clock network helpers shared by the clock tree and routing hooks

# Nets of the clock network from the clock port, through buffers, inverters
# and clock gates, as lists of net, kind and whether a clock gate stands
# before it. A trunk net drives at least one cell of the tree; a leaf net
# drives register and SRAM clock pins alone.
proc clock_network_nets {port} {
  set block [ord::get_db_block]
  set front [list [list [[$block findBTerm $port] getNet] 0]]
  set found {}
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net gated
      set kind leaf
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
          set behind 1
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set output [$inst findITerm Y]
          set behind $gated
        } else {
          continue
        }
        set kind trunk
        if {[$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] $behind]
        }
      }
      lappend found [list $net $kind $gated]
    }
    set front $next
  }
  return $found
}
