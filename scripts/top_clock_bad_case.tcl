# Bad case for the top's clock report: the routed top with aclk's registers
# clocked straight from their tap, without the delay line that balances them
# to clk

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set tap [$block findInst aclk_tap]
[$tap findITerm A] disconnect
[$tap findITerm A] connect [[$block findBTerm aclk] getNet]
write_db $::env(RESULTS_DIR)/clock_bad_case.odb
