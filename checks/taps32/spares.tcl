# Release 1.3's spare check with release 2.1's coverage over every standard-cell row of the core,
# the corridor's rows inside the memory rows included. Each change of the released text must match
# exactly once.
set channel [open checks/spares.tcl r]
set text [read $channel]
close $channel
foreach {old new} {
    "        if {\[\$box yMin\] < \$south || \[\$box yMax\] > \$north} {\n            continue\n        }\n"
    ""
    "say \[format \"array rows between y %.2f and %.2f um, %d rows,"
    "say \[format \"rows of the whole core (the array between y %.2f and %.2f um), %d rows,"
    "read_def \$layout\n"
    "read_def \$layout\nsource flow/taps32/corridor_ends.tcl\nset SPARE_STRIPS \[resolved_strips \[ord::get_db_block\] \$SPARE_STRIPS\]\n"
} {
    set first [string first $old $text]
    if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
        error "the text to change in checks/spares.tcl is not found exactly once: $old"
    }
    set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
}
puts "run.tcl reads checks/spares.tcl, with its coverage over every row"
uplevel #0 $text
