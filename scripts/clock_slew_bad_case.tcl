# Bad case for the clock slew check: the first buffer on the net of the
# clock port named by CLOCK_PORT is swapped for the weakest buffer of the
# kit, which cannot drive its part of the tree within the clock slew
# limit. Writes clock_slew_bad_case.odb beside the routed database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set swapped ""
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set swapped $inst
    break
  }
}
if {$swapped eq ""} {
  error "no buffer on the net of port $::env(CLOCK_PORT)"
}
puts "[$swapped getName] ([[$swapped getMaster] getName]) swapped for BUFx2_ASAP7_75t_R"
$swapped swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
write_db $::env(RESULTS_DIR)/clock_slew_bad_case.odb
