# Release 2.0's outline check with release 1.4's die in place of release 2.0's die area limit.
# Release 3.0 stands in release 1.4's die, which replaces the starting utilization of 46%, and its
# starting utilization is only reported. The change of the released text must match exactly once.
set channel [open checks/compact/outline.tcl r]
set text [read $channel]
close $channel
set old "set die_area_limit 1759000\n"
set first [string first $old $text]
if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    error "the die area limit in checks/compact/outline.tcl is not found exactly once"
}
set text [string replace $text $first [expr {$first + [string length $old] - 1}] "set die_area_limit 2345400\n"]
puts "run.tcl reads checks/compact/outline.tcl, with release 1.4's die area of 2,345,377 um2 as its limit"
uplevel #0 $text
