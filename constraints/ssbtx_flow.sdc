# Top ssbtx, constraints of the flow: the functional mode with scan_en free

set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(SSBTX_CONSTRAINTS)]} {
    set constraints $::env(SSBTX_CONSTRAINTS)
}
source [file join $constraints ssbtx_func.sdc]

# With scan_en held, the clock gates pass no edge in the flow's timer and
# the shift paths behind them go unrepaired, so the flow leaves it free.
unset_case_analysis [get_ports scan_en]
