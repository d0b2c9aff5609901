# Partition ssbtx_part, scan shift mode

set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(SSBTX_CONSTRAINTS)]} {
    set constraints $::env(SSBTX_CONSTRAINTS)
}

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift: scan_en selects the scan input of every flop and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]

# boundary
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# grade
source [file join $constraints ssbtx_grade.sdc]

# ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
