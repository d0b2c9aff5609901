# Top ssbtx, constraints of the flow: the functional mode with scan_en free

set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(SSBTX_CONSTRAINTS)]} {
    set constraints $::env(SSBTX_CONSTRAINTS)
}
source [file join $constraints ssbtx_func.sdc]

# With scan_en held, the clock gates pass no edge in the flow's timer and
# the shift paths behind them go unrepaired, so the flow leaves it free.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, with the clock at the
# shift period, so it gets ten cycles.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
