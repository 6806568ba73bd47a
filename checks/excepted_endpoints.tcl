#!/bin/sh
# sta takes no script arguments, so the shell passes them in the environment \
LAYOUT="$1" OUT="$2" SDC="${3:-constraints/blff_func.sdc}" exec sta -no_init -no_splash -threads 4 -exit "$0"

# usage: excepted_endpoints.tcl LAYOUT_FOLDER OUT_FILE [SDC], from the project root
foreach name {LAYOUT OUT SDC} {
    if {![info exists env($name)] || $env($name) eq ""} { error "usage: excepted_endpoints.tcl LAYOUT_FOLDER OUT_FILE \[SDC\]" }
}
set layout $env(LAYOUT)

# slow corner
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# layout
read_verilog $layout/blff.v
link_design blff
read_spef $layout/blff.spef

# false and multicycle paths are only recorded, since applied they would remove the paths to be listed.
# delay limits are applied, because without them the reset ports' paths are not timed.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename $command real_$command
    proc $command {args} [format {
        set frame [info frame -1]
        lappend ::exceptions [list %1$s [file tail [dict get $frame file]]:[dict get $frame line] $args]
        # the timer reads each calling frame as a list, which {*} would break
        if {"%1$s" in {set_max_delay set_min_delay}} { eval [list real_%1$s] $args }
    } $command]
}
proc set_clock_groups {args} { error "clock groups are not listed by this script" }

set ::clock_tree_built 1
source $env(SDC)

# endpoints per exception
set out [open $env(OUT) w]
set total 0
foreach exception $exceptions {
    lassign $exception command site arguments
    set filter {}
    set shown $command
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
            set objects [lindex $arguments [incr at]]
            lappend filter $word $objects
            lappend shown $word [join [lsort [lmap object $objects { get_full_name $object }]]]
        } elseif {$word eq "-comment"} {
            incr at
        } else {
            lappend shown $word
        }
    }

    # setup and hold paths both count, as in the sign-off figure, whatever side the exception names
    set ends {}
    foreach end [find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1 {*}$filter] {
        dict set ends [get_full_name [$end pin]] 1
    }
    puts $out "# $site [join $shown]"
    puts $out "# [dict size $ends] endpoints"
    foreach pin [lsort -dictionary [dict keys $ends]] { puts $out $pin }
    puts $out ""
    incr total [dict size $ends]
}
puts $out "# $total excepted endpoints over [llength $exceptions] exceptions"
close $out
