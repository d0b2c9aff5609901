# ssbtx_part pin placement

source $::env(FLOW_SCRIPTS)/pin_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set columns $::env(PART_COLUMNS)
set column_width [expr {$core_width / $columns}]
set chains $::env(SCAN_CHAINS)

# North edge
# Window symbol j lies over the middle of the columns that use it, so the
# symbols run west to east in time order like the columns.
set window_bits [port_bits win_sym]
set window_syms [expr {[llength $window_bits] / 3}]
set north {}
foreach port $window_bits {
  set symbol [expr {[port_index $port] / 3}]
  lappend north [list $port [expr {$core_x0 + ($symbol + 0.5) * $core_width / $window_syms}]]
}

# Each scan chain covers one strip of the core and starts and ends at its north end.
for {set i 0} {$i < $chains} {incr i} {
  lappend north [list "scan_in\[$i\]" [expr {$core_x0 + ($i + 0.25) * $core_width / $chains}]]
  lappend north [list "scan_out\[$i\]" [expr {$core_x0 + ($i + 0.75) * $core_width / $chains}]]
}

# The configuration bus and the reset feed the band of configuration
# registers under the north edge, so they drop in over its middle half.
set config_ports [concat rst scan_en cfg_wr cfg_rd cfg_sel cfg_tx_en cfg_corr_en \
  [port_bits cfg_addr] [port_bits cfg_wdata] [port_bits cfg_rdata]]
set step [expr {$core_width / 2.0 / [llength $config_ports]}]
set x [expr {$core_x0 + $core_width / 4.0}]
foreach port $config_ports {
  lappend north [list $port $x]
  set x [expr {$x + $step}]
}
place_edge top M5 0.192 $north

# South edge
# Column j ends over its six I bits and six Q bits.
set south {}
for {set j 0} {$j < $columns} {incr j} {
  set centre [expr {$core_x0 + ($j + 0.5) * $column_width}]
  set k 0
  foreach rail {smp_i smp_q} {
    for {set b 0} {$b < 6} {incr b} {
      lappend south [list "$rail\[[expr {6 * $j + $b}]\]" [expr {$centre + ($k - 5.5) * 0.48}]]
      incr k
    }
  }
}
lappend south [list clk [expr {$core_x0 + $core_width / 2.0}]]
place_edge bottom M5 0.192 $south

# West and east edges
# The neighbor pins sit at the north ends, level with each other, so the
# wires between partitions run straight across the channel.
foreach {edge prefix} {left nbr_in right nbr_out} {
  set pins {}
  set y [expr {$core_y1 - 1.0}]
  foreach port [concat [port_bits ${prefix}_i] [port_bits ${prefix}_q]] {
    lappend pins [list $port $y]
    set y [expr {$y - 0.24}]
  }
  place_edge $edge M4 0.192 $pins
}
