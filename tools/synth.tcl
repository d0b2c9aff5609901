# Synthesis of one level with gatesyn, called by tools/synth.mk

set settings [dict create keep {} blackbox {} macros {} rtl rtl]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set settings $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc} {
    if {![dict exists $settings $key]} {
        error "synth.tcl: give $key=, as in: gatesyn tools/synth.tcl top=T out=DIR sdc=FILE \[keep=M\] \[blackbox=M\] \[macros=M\] SOURCES"
    }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
set_thread_count 4

# Slow corner in three flavors. LVT comes first and gives the units, and
# the flops are LVT alone, like the flow's clock buffers.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavor {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}_SS_nldm_2*.lib*]
    }
}
foreach macro [dict get $settings macros] {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libraries

# The equivalence check reads the same libraries.
set channel [open $out/liberty.txt w]
puts $channel [join $libraries \n]
close $channel

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro [dict get $settings macros] {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells the layout bars, scan flops (the flow swaps them in), and flops
# without a rising-edge scan twin: DFFHQx4 has Q where SDFH has only QN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep their names and values, so that sign-off and the
# equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module [dict get $settings keep] {
    set_keep_hierarchy $module
}

# design and constraints
set read_options [list -top $top -library_dir [dict get $settings rtl]]
foreach module [dict get $settings blackbox] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# The port budgets count from the registers' mean clock arrival. Without a
# latency, gatesyn would add its own estimate of the tree to inputs and take
# it from outputs.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# netlist, reference for the equivalence check, reports
write_netlist $out/synth.v
write_reference -findings $out/ref.findings $out/ref.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 8 > $out/paths.txt
report_check_types > $out/electrical.txt

# Counts as sign-off takes them: cells leave out macros, and logic cells
# buffers and ties as well.
set count [dict create all 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 slvt 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr count all
    switch -glob -- $name {
        BUF* - HB* { dict incr count buffers }
        TIE*       { dict incr count ties }
        DFF* - SDF* { dict incr count flops }
        ICG*       { dict incr count clock_gates }
        *_ASAP7_*  {}
        default    { dict incr count macros }
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr count slvt
    }
}
set channel [open $out/counts.txt w]
set cells [expr {[dict get $count all] - [dict get $count macros]}]
puts $channel "cells $cells"
puts $channel "logic_cells [expr {$cells - [dict get $count buffers] - [dict get $count ties]}]"
foreach key {buffers ties flops clock_gates macros slvt} {
    puts $channel "$key [dict get $count $key]"
}
puts $channel "slvt_percent [format %.1f [expr {100.0 * [dict get $count slvt] / $cells}]]"
foreach clock [all_clocks] {
    set flops 0
    foreach cell [all_registers -clock [get_name $clock] -cells] {
        if {[string match DFF* [get_property $cell ref_name]]} {
            incr flops
        }
    }
    puts $channel "flops_[get_name $clock] $flops"
}
puts $channel "worst_slack_ps [format %.1f [worst_slack -max]]"
close $channel
