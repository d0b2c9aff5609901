# Top ssbtx, scan shift mode

set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(SSBTX_CONSTRAINTS)]} {
    set constraints $::env(SSBTX_CONSTRAINTS)
}

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The clk and aclk pins may be 20 ps apart outside the block, which every
# path between the two clocks takes on top of its own uncertainty.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 50
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 30
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 50
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 30

# Shift: scan_en selects the scan input of every flop and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]

# boundary
set_load 5 [all_outputs]
set_load 10 [get_ports dac_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# grade
source [file join $constraints ssbtx_grade.sdc]

# ports, on the clock of their side
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_* aresetn} -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set core_inputs [get_ports {sym_* scan_en scan_in* rst_n}]
set core_outputs [get_ports {dac_* scan_out*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max 3000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 3000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# The tester holds rst_n and aresetn high while it shifts. The
# synchronizers' flops are on the chains and take their scan inputs then,
# so neither reset reaches a flop in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports aresetn]
