source flow/settings.tcl
# the layout whose views are written, the release's ECO database by default
set RESULTS_DIR $::env(VIEW_RESULTS)
set mode $::env(VIEW_MODE)
set views $RESULTS_DIR/views
set constraints constraints/${DESIGN_NAME}_$mode.sdc

# The budgets are resolved with every corner and its parasitics loaded, so that the reference
# register stands near the mean clock arrival at each corner.
set clock_tree_built 1
read_libraries $CORNERS
read_db $RESULTS_DIR/final/$DESIGN_NAME.odb
foreach corner $CORNERS {
    read_spef -corner $corner $views/${DESIGN_NAME}_$corner.spef
}
read_sdc $constraints

set channel [open $constraints]
set text [read $channel]
close $channel

# port budgets
set budgets [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text]
if {![llength $budgets]} {
    error "$constraints takes no port budget from the mean clock arrival"
}
foreach {line variable clock} $budgets {
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
        error "$clock has no propagated clock tree to measure"
    }
    set pin [get_full_name [lindex $words 3]]
    set latencies [lmap corner $CORNERS {
        format "%.3f ns %s" [mean_clock_arrival $clock $corner] $corner
    }]
    set resolved "# $clock budgets count from the register nearest the mean clock arrival,\n"
    append resolved "# [join $latencies { and }] after the clock pin\n"
    append resolved "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    set text [string map [list $line $resolved] $text]
}

# The layout's clocks are always propagated here, and the budget procedures are resolved above.
set propagated {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*set_propagated_clock \[all_clocks\]\n\}}
if {![regsub $propagated $text {set_propagated_clock [all_clocks]} text]} {
    error "$constraints does not set propagated clocks after the tree as expected"
}
if {![regsub -line {^source /opt/signoff/sdc\.tcl\n\n?} $text {} text]} {
    error "$constraints does not source the budget procedures as expected"
}

set channel [open $views/${DESIGN_NAME}_$mode.sdc w]
puts $channel "# $mode mode of $DESIGN_NAME, with the port budgets resolved on the routed layout\n"
puts -nonewline $channel $text
close $channel
