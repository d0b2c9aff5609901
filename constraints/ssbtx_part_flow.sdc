# Partition ssbtx_part, constraints of the flow: the functional mode with scan_en free

set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(SSBTX_CONSTRAINTS)]} {
    set constraints $::env(SSBTX_CONSTRAINTS)
}
source [file join $constraints ssbtx_part_func.sdc]

# With scan_en held, the clock gates pass no edge in the flow's timer and
# the shift paths behind them go unrepaired, so the flow leaves it free.
unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift and capture, at the 10 ns shift
# period, so its own paths get ten core cycles here. Sign-off holds it by
# mode and never times it.
set_multicycle_path -setup -end 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]
