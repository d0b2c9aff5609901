# Top ssbtx, functional mode

# The flow reads a copy of this file from its own results folder, so it
# names the constraints folder in SSBTX_CONSTRAINTS.
set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(SSBTX_CONSTRAINTS)]} {
    set constraints $::env(SSBTX_CONSTRAINTS)
}

# clocks
source [file join $constraints ssbtx_speed.sdc]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The clk and aclk pins may be 20 ps apart outside the block, which every
# path between the two clocks takes on top of its own uncertainty.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 50
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 30
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 50
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 30

# Scan shift is timed in a mode of its own, so here scan_en holds the scan
# muxes and the clock gates' test enables in function.
set_case_analysis 0 [get_ports scan_en]

# boundary
set_load 5 [all_outputs]
set_load 10 [get_ports dac_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# grade
source [file join $constraints ssbtx_grade.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# symbols
set_input_delay {*}$core -max 450 [get_ports sym_*]
set_input_delay {*}$core -min 0 [get_ports sym_*]

# DAC
set_output_delay {*}$core -max 400 [get_ports dac_*]
set_output_delay {*}$core -min 0 [get_ports dac_*]

# AXI
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan and core reset
set_input_delay {*}$core -max 450 [get_ports {scan_en scan_in* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in* rst_n}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# rst_n is asynchronous at the port and only feeds the two-stage reset
# synchronizer, so it is bounded to 1.0 ns without the clock tree and has
# no hold requirement. The bound is asynchronous assertion timing, not a
# core cycle, so the 1100 MHz grade keeps it.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# aresetn may fall at any time and only feeds the two-stage aclk
# synchronizer, so it is bounded like rst_n on the 450 ps input row, which
# leaves the wire from the north edge real time, and has no hold check.
set_input_delay {*}$axi -max 450 [get_ports aresetn]
set_input_delay {*}$axi -min 0 [get_ports aresetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
