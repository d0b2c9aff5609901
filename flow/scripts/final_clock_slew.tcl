# Clock slew on the routed level, by threshold voltage
#
# The SDC holds every pin on a clock path to the specification's clock slew
# limit (set_max_transition -clock_path). At SS a clock net whose driver is
# weak for its wire and load can break it: an SRAM clock pin takes 25 fF,
# and the SRAMs' leaf buffers load the tree net they share with the free
# clock's leaf buffers. A cell of the same size in another threshold voltage
# has the same footprint and pins, so the routed layout stays as it is.
# Each clock net with a pin over CLOCK_SLEW_TARGET_PS at the slow corner,
# on the extracted layout, has its driver swapped to the next faster flavor
# (RVT to LVT, LVT to SLVT), and the slews are timed again, until no pin is
# over or no driver of such a pin has a faster flavor. The target lies
# below the limit by what sign-off's own extraction may add.
#
# Sourced by a level's final report hook, with the extracted parasitics read
# for every corner and the clocks propagated.

proc clock_slew_nets {} {
  set block [ord::get_db_block]
  set front {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend front [$bterm getNet]
      }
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
  return [dict values $nets]
}

# The worst slew on the net's pins, in ps, and that pin's name
proc clock_slew_worst {net} {
  set worst 0.0
  set worst_name ""
  set pins {}
  foreach bterm [$net getBTerms] {
    lappend pins [get_ports [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $worst} {
        set worst $value
        set worst_name [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_name]
}

proc clock_slew_repair {target} {
  set nets [clock_slew_nets]
  set swaps 0
  for {set round 1} {$target ne "" && $round <= 4} {incr round} {
    set drivers {}
    foreach net $nets {
      lassign [clock_slew_worst $net] worst name
      if {$worst <= $target} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        puts [format "Clock slew: %s %.1f ps, driven by a port" $name $worst]
        continue
      }
      lappend drivers [list $driver $name $worst]
    }
    if {![llength $drivers]} {
      break
    }
    set swapped 0
    foreach entry $drivers {
      lassign $entry driver name worst
      set master [[$driver getMaster] getName]
      if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L faster] || [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL faster]} {
        $driver swapMaster [[ord::get_db] findMaster $faster]
        puts [format "Clock slew: %s %.1f ps, driver %s to %s" $name $worst [$driver getName] $faster]
        incr swapped
      } else {
        puts [format "Clock slew: %s %.1f ps, driver %s (%s) has no faster flavor" $name $worst [$driver getName] $master]
      }
    }
    if {!$swapped} {
      break
    }
    incr swaps $swapped
  }
  set worst 0.0
  set worst_name ""
  foreach net $nets {
    lassign [clock_slew_worst $net] value name
    if {$value > $worst} {
      set worst $value
      set worst_name $name
    }
  }
  puts [format "Clock slew: %d drivers swapped; worst clock pin %s at %.1f ps, target %s" $swaps $worst_name $worst \
    [expr {$target eq "" ? "none" : "$target ps"}]]
}

# The metal-only ECO's final stage sets no target, since it may change no
# cell: its clock cells stay those of its base, and the worst pin is only
# reported.
if {[info exists ::env(CLOCK_SLEW_TARGET_PS)] && $::env(CLOCK_SLEW_TARGET_PS) ne ""} {
  clock_slew_repair $::env(CLOCK_SLEW_TARGET_PS)
} else {
  clock_slew_repair ""
}
