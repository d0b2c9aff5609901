# Bad case for the clock report: one register of the datapath is moved from
# its leaf net onto the clock port's own net, so that it is clocked some
# 250 ps before the others. Writes clock_bad_case.odb beside the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {![[$iterm getInst] isBlock] && [[$iterm getNet] getName] ne [$root getName]} {
    break
  }
}
$iterm disconnect
$iterm connect $root
puts "[[$iterm getInst] getName] clocked from the port"
write_db $::env(RESULTS_DIR)/clock_bad_case.odb
