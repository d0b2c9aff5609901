# Speed grades: the core clock's period and what follows from it, in ps

# A grade's own constraints set speed_grade before they read the common
# files; without it the block is timed at 1.0 GHz.
if {![info exists speed_grade]} {
    set speed_grade 1000
}

# clk and the top's share of the partition port paths. The partition
# keeps the rest of the period, less the uncertainty, for its own port
# logic and hold buffers.
switch -- $speed_grade {
    1000 {
        set clk_period 1000
        set part_port_delay 700
    }
    1100 {
        set clk_period 909
        set part_port_delay 610
    }
    default {
        error "speed grade $speed_grade is not defined"
    }
}

# aclk is divided by two from the same source.
set aclk_period [expr {2 * $clk_period}]
