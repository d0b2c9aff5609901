# Partition ssbtx_part, functional mode

# The flow reads a copy of this file from its own results folder, so it
# names the constraints folder in SSBTX_CONSTRAINTS.
set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(SSBTX_CONSTRAINTS)]} {
    set constraints $::env(SSBTX_CONSTRAINTS)
}

# clock
source [file join $constraints ssbtx_speed.sdc]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift is timed in a mode of its own, so here scan_en holds the scan
# muxes and the clock gates' test enables in function.
set_case_analysis 0 [get_ports scan_en]

# boundary
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# grade
source [file join $constraints ssbtx_grade.sdc]

# Every partition port is registered inside, so all of them share one
# budget: the top takes the speed grade's share of the period on either
# side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $part_port_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $part_port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
