# tclsh tools/drop_output.tcl NETLIST.v PORT OUTPUT.v
# Turns an output port of the top into a plain wire, for a check that leaves that port out.

lassign $argv input port output

set channel [open $input r]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> ports]} {
    error "$input: no module header"
}
set names [lmap name [split [string range $text {*}$ports] ,] { string trim $name }]
if {$port ni $names} {
    error "$input: $port is not a port of the top"
}
set names [lsearch -all -inline -not -exact $names $port]
set text [string replace $text {*}$ports "\n    [join $names ",\n    "]"]

set declaration "output(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;"
if {[regsub $declaration $text "wire\\1 $port;" text] != 1} {
    error "$input: no single output declaration of $port"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
