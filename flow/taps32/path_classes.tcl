# Release 2.1's report of the worst paths by class, on release 3.0's nine memories. The change of
# the released text must match exactly once.
set channel [open flow/fast/path_classes.tcl r]
set text [read $channel]
close $channel
set old {if {[llength $memories] != 7} { error "[llength $memories] memories found, expected 7" }}
set first [string first $old $text]
if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    error "the memory count in flow/fast/path_classes.tcl is not found exactly once"
}
set text [string replace $text $first [expr {$first + [string length $old] - 1}] \
    {if {[llength $memories] != 9} { error "[llength $memories] memories found, expected 9" }}]
puts "run.tcl reads flow/fast/path_classes.tcl, with nine memories"
uplevel #0 $text
