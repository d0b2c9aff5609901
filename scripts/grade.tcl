#!/usr/bin/env tclsh
# Long-life grade: writes the derate and slew fragment of the constraints from the installed kit

package require json

# the grade
set grade {
    ocv_pct         5
    eol_pct         6
    typical_ocv_pct 10
    data_slew_ps    80
    clock_slew_ps   50
}

# floors of the specification, which the grade may only tighten
set floor {
    ocv_pct         5
    eol_pct         6
    typical_ocv_pct 10
    corner_volts    0.63
    corner_celsius  100
}

set root [file dirname [file dirname [file normalize [info script]]]]
set output [file join $root constraints ssbtx_grade.sdc]
set limits [list [file join $root signoff ssbtx.limits.toml] [file join $root signoff ssbtx_part.limits.toml]]
set designs [list [file join $root designs ssbtx.json] [file join $root designs ssbtx_part.json]]
set flavors {LVT RVT SLVT}
set families {AO INVBUF OA SEQ SIMPLE}

set usage "usage: grade.tcl \[-check\] \[-o FILE\] \[-limits FILE ..\] \[-ocv PCT\] \[-eol PCT\] \[-data-slew PS\] \[-clock-slew PS\]"
set limits_given {}
set check 0
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word eq "-check"} {
        set check 1
        continue
    }
    set value [lindex $argv [incr i]]
    if {$value eq ""} { puts stderr $usage; exit 2 }
    switch -- $word {
        -o          { set output $value }
        -limits     { lappend limits_given $value }
        -ocv        { dict set grade ocv_pct $value }
        -eol        { dict set grade eol_pct $value }
        -data-slew  { dict set grade data_slew_ps $value }
        -clock-slew { dict set grade clock_slew_ps $value }
        default     { puts stderr $usage; exit 2 }
    }
}
if {[llength $limits_given]} { set limits $limits_given }

set failures 0
proc fail {text} {
    puts stderr "grade: $text"
    incr ::failures
}

proc read_text {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

# Liberty header values and the least max_transition, in ps
proc liberty_figures {path} {
    set text [read_text $path]
    set figures [dict create name [file tail $path]]
    foreach key {nom_voltage nom_temperature} {
        if {![regexp "\\m$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} { error "$path has no $key" }
        dict set figures $key $value
    }
    if {![regexp {\mtime_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { error "$path has no time unit of 1ps or 1ns" }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    dict set figures time_unit $unit
    regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)} $text -> capacitance
    dict set figures capacitance_unit [string tolower [expr {[info exists capacitance] ? $capacitance : "?"}]]
    set least Inf
    foreach {-> value} [regexp -all -inline {\m(?:default_)?max_transition\s*:\s*([0-9.eE+]+)} $text] {
        set least [expr {min($least, $value * $scale)}]
    }
    if {$least == Inf} { error "$path sets no max_transition" }
    dict set figures max_transition_ps $least
    return $figures
}

# one number from a limits file, by table and key
proc limit_value {path table key} {
    set current ""
    foreach line [split [read_text $path] \n] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> current]} continue
        if {$current eq $table && [regexp "^$key\\s*=\\s*(\[0-9.eE+\]+)$" $line -> value]} { return $value }
    }
    error "$path has no $key under \[$table\]"
}

# kit
if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "grade: FLOW_HOME is not set, so the kit cannot be found"
    exit 1
}
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

set macros {}
foreach design $designs {
    foreach macro [dict get [json::json2dict [read_text $design]] macros] {
        if {$macro ni $macros} { lappend macros $macro }
    }
}

set standard {}
foreach flavor $flavors {
    foreach family $families {
        set found [glob -nocomplain -directory $kit "asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib*"]
        if {[llength $found] != 1} {
            fail "expected one SS library of $family $flavor in $kit, found [llength $found]"
            continue
        }
        if {[catch {liberty_figures [lindex $found 0]} figures]} {
            fail $figures
            continue
        }
        lappend standard $figures
    }
}
# Macros the kit lacks are blocks of our own, with views at every corner.
set typical_only {}
set macro_figures {}
foreach macro $macros {
    set path [file join $kit $macro.lib]
    if {![file exists $path]} continue
    if {[catch {liberty_figures $path} figures]} {
        fail $figures
        continue
    }
    lappend macro_figures $figures
    if {[dict get $figures nom_voltage] != [dict get $floor corner_volts]
        || [dict get $figures nom_temperature] != [dict get $floor corner_celsius]} {
        lappend typical_only $macro
    }
}

# the kit's corner and units
foreach figures $standard {
    set name [dict get $figures name]
    if {[dict get $figures nom_voltage] != [dict get $floor corner_volts]
        || [dict get $figures nom_temperature] != [dict get $floor corner_celsius]} {
        fail "$name is characterized at [dict get $figures nom_voltage] V and [dict get $figures nom_temperature] C, not at the slow corner"
    }
    if {[dict get $figures time_unit] ne "ps" || [dict get $figures capacitance_unit] ne "ff"} {
        fail "$name is not in ps and fF, the units of the constraints"
    }
}

# slews against the kit and the specification
set kit_slew Inf
set kit_slew_from ""
foreach figures [concat $standard $macro_figures] {
    if {[dict get $figures max_transition_ps] < $kit_slew} {
        set kit_slew [dict get $figures max_transition_ps]
        set kit_slew_from [dict get $figures name]
    }
}
foreach kind {data clock} {
    set value [dict get $grade ${kind}_slew_ps]
    if {$value > $kit_slew} {
        fail "$kind slew of $value ps is above the kit's max_transition of $kit_slew ps ($kit_slew_from)"
    }
}
set limit_notes {}
foreach path $limits {
    set name [file tail $path]
    if {[catch {
        set data_limit [expr {1000.0 * [limit_value $path timing max_slew_ns]}]
        set clock_limit [limit_value $path limits clock_slew_ps]
    } message]} {
        fail $message
        continue
    }
    if {[dict get $grade data_slew_ps] > $data_limit} {
        fail "data slew of [dict get $grade data_slew_ps] ps is above $data_limit ps of $name"
    }
    if {[dict get $grade clock_slew_ps] > $clock_limit} {
        fail "clock slew of [dict get $grade clock_slew_ps] ps is above $clock_limit ps of $name"
    }
    lappend limit_notes "$name (max_slew_ns [limit_value $path timing max_slew_ns], clock_slew_ps $clock_limit)"
}

# derates against the specification's floors
foreach key {ocv_pct eol_pct typical_ocv_pct} {
    if {[dict get $grade $key] < [dict get $floor $key]} {
        fail "$key of [dict get $grade $key] is below the specification's [dict get $floor $key]"
    }
}

if {$failures} {
    puts stderr "grade: $failures failures, $output not written"
    exit 1
}

set ocv [expr {[dict get $grade ocv_pct] / 100.0}]
set eol [expr {[dict get $grade eol_pct] / 100.0}]
set typical [expr {[dict get $grade typical_ocv_pct] / 100.0}]
proc factor {value} { format %.4g $value }
set cell_late [factor [expr {(1.0 + $ocv) * (1.0 + $eol)}]]
set cell_early [factor [expr {1.0 - $ocv}]]
set net_late [factor [expr {1.0 + $ocv}]]
set net_early [factor [expr {1.0 - $ocv}]]
set macro_late [factor [expr {(1.0 + $typical) * (1.0 + $eol)}]]
set macro_early [factor [expr {1.0 - $typical}]]

set lines {}
lappend lines "# Long-life grade, generated by scripts/grade.tcl; do not edit."
lappend lines "# Kit: asap7 SS, [dict get $floor corner_volts] V, [dict get $floor corner_celsius] C, flavors $flavors; least max_transition [factor $kit_slew] ps ($kit_slew_from)."
foreach note $limit_notes { lappend lines "# Limits: $note." }
lappend lines ""
lappend lines "# cell delays: [dict get $grade ocv_pct]% OCV, and [dict get $grade eol_pct]% end of life on late paths"
lappend lines "set_timing_derate -cell_delay -late $cell_late"
lappend lines "set_timing_derate -cell_delay -early $cell_early"
lappend lines ""
lappend lines "# nets: [dict get $grade ocv_pct]% OCV"
lappend lines "set_timing_derate -net_delay -late $net_late"
lappend lines "set_timing_derate -net_delay -early $net_early"
if {[llength $typical_only]} {
    lappend lines ""
    lappend lines "# These macros have only a typical view, so they take [dict get $grade typical_ocv_pct]% OCV and the end-of-life derate on top."
    lappend lines "# Each level holds some of them, so a macro that is not loaded is skipped."
    lappend lines "foreach macro {$typical_only} {"
    lappend lines "    set cells \[get_lib_cells -quiet */\$macro\]"
    lappend lines "    if {\[llength \$cells\]} {"
    lappend lines "        set_timing_derate -cell_delay -late $macro_late \$cells"
    lappend lines "        set_timing_derate -cell_delay -early $macro_early \$cells"
    lappend lines "    }"
    lappend lines "}"
}
lappend lines ""
lappend lines "# slew"
lappend lines "set_max_transition [dict get $grade data_slew_ps] \[current_design\]"
lappend lines "set_max_transition -clock_path [dict get $grade clock_slew_ps] \[all_clocks\]"

set text "[join $lines \n]\n"
if {$check} {
    if {![file exists $output] || [read_text $output] ne $text} {
        puts stderr "grade: $output is not what the kit and the limits give; run scripts/grade.tcl"
        exit 1
    }
    puts "grade: $output is up to date"
    exit 0
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "grade: wrote $output (cells $cell_late/$cell_early, nets $net_late/$net_early, slew [dict get $grade data_slew_ps]/[dict get $grade clock_slew_ps] ps)"
