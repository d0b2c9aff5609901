# Copies a netlist without some output ports of its top module, for eqcheck on a scan netlist
#   tclsh tools/eqcheck/drop_ports.tcl TOP IN OUT PORT..

lassign $argv top source target
set ports [lrange $argv 3 end]
if {$target eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh drop_ports.tcl TOP IN OUT PORT.."
    exit 2
}

set channel [open $source r]
set text [read $channel]
close $channel

# the top module's text, header and body apart
if {![regexp -indices "(?n)^\\s*module\\s+\\\\?[string map {. \\.} $top]\\s*\\(" $text start]} {
    puts stderr "drop_ports: no module $top in $source"
    exit 1
}
set open [lindex $start 1]
set close [string first ";" $text $open]
set finish [string first "endmodule" $text $close]
set header [string range $text [expr {$open + 1}] [expr {$close - 1}]]
set names [lmap name [split [string trimright [string trim $header] ")"] ,] { string trim $name }]
set body [string range $text [expr {$close + 1}] [expr {$finish - 1}]]

foreach port $ports {
    if {$port ni $names} {
        puts stderr "drop_ports: $top has no port $port"
        exit 1
    }
    set names [lsearch -all -inline -not -exact $names $port]

    # The output declaration becomes a wire, unless the netlist declares
    # one as well.
    set range {(?:\[[^]]+\]\s*)?}
    set declaration "(?n)^(\\s*)output(\\s+$range)$port\\s*;"
    if {![regexp $declaration $body]} {
        puts stderr "drop_ports: no output declaration of $port in $top"
        exit 1
    }
    if {[regexp "(?n)^\\s*wire\\s+$range$port\\s*;" $body]} {
        regsub $declaration $body "" body
    } else {
        regsub $declaration $body "\\1wire\\2$port;" body
    }
}

set result "[string range $text 0 $open][join $names {, }]);$body[string range $text $finish end]"
set channel [open $target w]
puts -nonewline $channel $result
close $channel
