# Partition ssbtx_part, constraints of the flow of the 1100 MHz grade

# Every figure but those of ssbtx_speed.sdc is shared with the 1.0 GHz
# grade, so the grade only names itself and reads the common file.
set speed_grade 1100
set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(SSBTX_CONSTRAINTS)]} {
    set constraints $::env(SSBTX_CONSTRAINTS)
}
source [file join $constraints ssbtx_part_flow.sdc]
