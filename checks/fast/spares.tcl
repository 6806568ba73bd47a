# Release 1.3's spare check, run as it stands but for its array coverage, which is measured over
# every standard-cell row of the core and not only over those between the memory rows, so that the
# corridor's rows inside the memory rows count too (review row F2). Each change of the released
# text must match exactly once.
set released [fast_script checks/spares.tcl compact]
set channel [open $released r]
set text [read $channel]
close $channel
foreach {old new} {
    "        if {\[\$box yMin\] < \$south || \[\$box yMax\] > \$north} {\n            continue\n        }\n"
    ""
    "say \[format \"array rows between y %.2f and %.2f um, %d rows,"
    "say \[format \"rows of the whole core (the array between y %.2f and %.2f um), %d rows,"
} {
    set first [string first $old $text]
    if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
        error "the text to change in $released is not found exactly once: $old"
    }
    set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
}
# The check resolves the corridor groups' placeholders as the flow does, on the layout that it reads,
# once the settings are read and the layout loaded, and holds each group within the strip limit of
# its anchor, the placed cell nearest the middle of its corridor end.
set opening "read_def \$layout\n"
set first [string first $opening $text]
if {$first < 0 || [string first $opening $text [expr {$first + 1}]] >= 0} {
    error "$released does not read its layout once with read_def"
}
set text [string replace $text $first [expr {$first + [string length $opening] - 1}] \
    "${opening}source flow/fast/corridor_ends.tcl\nset SPARE_STRIPS \[resolved_strips \[ord::get_db_block\] \$SPARE_STRIPS\]\n"]
puts "run.tcl reads $released, with its coverage over every row"
uplevel #0 $text
