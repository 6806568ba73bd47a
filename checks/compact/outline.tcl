source flow/settings.tcl

foreach name {CHECK_FLOORPLAN_DB CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set database $::env(CHECK_FLOORPLAN_DB)
if {![file exists $database]} {
    error "no floorplan database at $database"
}

# Release 2.0's die area limit replaces the starting utilization, which is only reported.
set die_area_limit 1759000
set aspect_limit 1.6

read_libraries
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc liberty_area {master_name} {
    set cell [get_lib_cells -quiet */$master_name]
    if {![llength $cell]} {
        error "no Liberty view of $master_name"
    }
    return [get_property [lindex $cell 0] area]
}

# cells and macros
# Flops count as the scan flops that replace them after the floorplan.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    set area [liberty_area $name]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $SCAN_FLOP_MAP $name]} {
        incr flop_count
        set scan_growth [expr {$scan_growth + [liberty_area [dict get $SCAN_FLOP_MAP $name]] - $area}]
    }
}
if {!$cell_count || !$macro_count} {
    error "$database holds $cell_count cells and $macro_count macros"
}

# outline
proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {$die_width <= 0 || $die_height <= 0 || $core_width <= 0 || $core_height <= 0} {
    error "$database has no outline"
}
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]
set die_aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set core_aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
set utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]

# report
file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
}

say "outline of $database"
say ""
say [format "%-34s %14s" "die (um)" [format "%.2f x %.2f" $die_width $die_height]]
say [format "%-34s %14.0f" "die area (um2)" $die_area]
say [format "%-34s %14s" "core (um)" [format "%.2f x %.2f" $core_width $core_height]]
say [format "%-34s %14s" "core origin (um)" [format "%.2f, %.2f" $core_x0 $core_y0]]
say [format "%-34s %14.0f" "core area (um2)" $core_area]
say [format "%-34s %14d" "standard cells" $cell_count]
say [format "%-34s %14.0f" "standard cell area (um2)" $cell_area]
say [format "%-34s %14.0f" "scan growth of $flop_count flops (um2)" $scan_growth]
say [format "%-34s %14d" "macros" $macro_count]
say [format "%-34s %14.0f" "macro area (um2)" $macro_area]
say [format "%-34s %14.2f" "utilization (%)" $utilization]
say [format "%-34s %14.4f" "aspect of the die" $die_aspect]
say [format "%-34s %14.4f" "aspect of the core" $core_aspect]
say ""

set misses {}
if {$die_area > $die_area_limit} {
    lappend misses [format "die area %.0f um2 over %.0f um2" $die_area $die_area_limit]
}
if {$die_aspect > $aspect_limit} {
    lappend misses [format "die aspect %.4f over %.1f" $die_aspect $aspect_limit]
}
if {$core_aspect > $aspect_limit} {
    lappend misses [format "core aspect %.4f over %.1f" $core_aspect $aspect_limit]
}
if {[llength $misses]} {
    say "OUTLINE FAIL: [join $misses {, }]"
    close $report
    exit 1
}
say [format "OUTLINE PASS: die %.2f x %.2f um, %.0f um2, aspect %.4f, utilization %.2f%%" \
    $die_width $die_height $die_area $die_aspect $utilization]
close $report
