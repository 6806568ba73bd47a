source flow/settings.tcl

foreach name {CHECK_DEF CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set layout $::env(CHECK_DEF)
if {![file exists $layout]} {
    error "no layout at $layout"
}
set started [clock milliseconds]

foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_buffer {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc is_inverter {master} {
    return [string match sg13g2_inv_* $master]
}

# Each item keeps its problems, and the verdict closes its section.
set problems {}
proc problem {item text} {
    dict lappend ::problems $item $text
}

proc plural {count noun} {
    return "$count $noun[expr {$count == 1 ? {} : {s}}]"
}

proc verdict {item title summary} {
    if {[dict exists $::problems $item]} {
        set found [dict get $::problems $item]
        foreach text $found {
            say "  problem: $text"
        }
        say "item $item, $title: fail, [plural [llength $found] problem]; $summary"
    } else {
        say "item $item, $title: pass; $summary"
    }
    say ""
}

# clock root of a pin
# The trace climbs through buffers, inverters and clock gates and stops at the first other driver.
proc clock_trace {iterm} {
    set gates {}
    set stages 0
    set net [$iterm getNet]
    for {set level 0} {$level < 64} {incr level} {
        if {$net eq "NULL"} {
            return [list unconnected $gates $stages]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            if {[llength $ports]} {
                return [list "port [lindex $ports 0]" $gates $stages]
            }
            return [list "undriven [$net getName]" $gates $stages]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::CLOCK_GATE_MASTERS} {
            lappend gates [$inst getName]
            set net [[$inst findITerm $::CLOCK_GATE_CLOCK_PIN] getNet]
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            incr stages
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [$inst getName] $gates $stages]
        }
    }
    return [list "no root within 64 levels" $gates $stages]
}

# the net above a chain of buffers
proc buffered_root {net} {
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

# instances and ports that a net drives
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found "port [$bterm getName]"
    }
    return $found
}

# expected groups
# The grid points follow the spare stage: columns and rows evenly over the core's width and the
# array's height, and a north and a south group where a point falls on a macro or its halo.
set core [$block getCoreArea]
set south [$core yMin]
set north [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[$box yMin] == [$core yMin]} {
            set south [expr {max($south, [$box yMax])}]
        } elseif {[$box yMax] == [$core yMax]} {
            set north [expr {min($north, [$box yMin])}]
        }
    }
}
if {![llength $macros] || $south == [$core yMin] || $north == [$core yMax]} {
    error "no memory rows found in $layout"
}
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
set halo_boxes [lmap macro $macros {
    set box [$macro getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]

lassign $SPARE_GRID columns rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {($north - $south - 2 * $halo) / double($rows)}]
set expected {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($south + $halo + ($row + 0.5) * $pitch_y)}]
        set covered 0
        foreach box $halo_boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set covered 1
            }
        }
        if {$covered} {
            dict set expected spare_${column}_${row}n array
            dict set expected spare_${column}_${row}s array
        } else {
            dict set expected spare_${column}_$row array
        }
    }
}
foreach {name domain pattern} $SPARE_STRIPS {
    dict set expected spare_$name $domain
}

set domain_mux {}
set domain_sync {}
set reset_votes {}
foreach {domain clock_mux reset_sync} $SPARE_DOMAINS {
    dict set domain_mux $domain $clock_mux
    dict set domain_sync $domain $reset_sync
}

# spare cells
set kinds {}
foreach {kind master count} $SPARE_CELLS {
    dict set kinds $kind [list $master $count]
}
set kind_pattern [join [dict keys $kinds] |]
set name_pattern "^(spare_(?:\\d+_\\d+\[ns\]?|\[a-z\]+\\d*))_($kind_pattern)(\\d+)\$"
set groups {}
set unparsed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp $name_pattern $name -> prefix kind index]} {
        lappend unparsed $name
        continue
    }
    dict lappend groups $prefix [list $inst $kind $index]
}

# spares in use
# A change in metal alone lists the spares that it connects, one instance name a line. Every
# listed cell must be a logic cell of a group, since the ties serve their whole group.
set tie_values {sg13g2_tiehi 1 sg13g2_tielo 0}
set used_file [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
set used {}
if {$used_file ne ""} {
    if {![file isfile $used_file]} {
        error "no list of spares in use at $used_file"
    }
    set channel [open $used_file]
    set lines [split [read $channel] \n]
    close $channel
    set number 0
    foreach line $lines {
        incr number
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} {
            continue
        }
        if {![regexp {^\S+$} $name]} {
            problem 6 "line $number of $used_file holds more than one name: $name"
            continue
        }
        if {[dict exists $used $name]} {
            problem 6 "$name is listed twice"
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            problem 6 "$name is listed as in use but is not in the layout"
            continue
        }
        if {![regexp $name_pattern $name -> prefix kind index]
                || ![dict exists $expected $prefix]} {
            problem 6 "$name is listed as in use but is no cell of a spare group"
            continue
        }
        lassign [dict get $kinds $kind] master count
        set actual [[$inst getMaster] getName]
        if {$index >= $count || $actual ne $master} {
            problem 6 "$name is listed as in use but is $actual, not the $kind $master of a group with $count"
            continue
        }
        if {[dict exists $tie_values $master]} {
            problem 6 "$name is listed as in use but is a tie cell"
            continue
        }
        dict set used $name [list $inst $prefix $kind]
    }
}

# the driver of an input pin, or NULL
proc pin_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    return [$net getFirstOutput]
}

proc signal_iterms {inst} {
    return [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
}

# A gate is free while every input is on a tie of its group and its output is open. A flop is
# free while its data input is on a tielo of its group.
proc is_free {inst prefix kind} {
    if {$kind eq "flop"} {
        set driver [pin_driver [$inst findITerm $::FLOP_DATA_PIN]]
        return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"
            && [string match ${prefix}_tielo* [[$driver getInst] getName]]}]
    }
    foreach iterm [signal_iterms $inst] {
        if {[$iterm isInputSignal]} {
            set driver [pin_driver $iterm]
            if {$driver eq "NULL" || ![dict exists $::tie_values [[[$driver getInst] getMaster] getName]]
                    || ![string match ${prefix}_tie* [[$driver getInst] getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]]} {
            return 0
        }
    }
    return 1
}

say "spare cells of $layout"
say "spares in use: [expr {$used_file eq {} ? {none, no list given} : "[dict size $used] listed in $used_file"}]"
say ""

# 1 cells by group
set item 1
set header [format "%-13s %-6s" group domain]
foreach kind [dict keys $kinds] {
    append header [format " %5s" $kind]
}
say "$header  cells  centre_x  centre_y  status"
set mix_line [format "%-20s" "expected mix"]
set mix_total 0
foreach kind [dict keys $kinds] {
    append mix_line [format " %5d" [lindex [dict get $kinds $kind] 1]]
    incr mix_total [lindex [dict get $kinds $kind] 1]
}
say [format "%s  %5d" $mix_line $mix_total]

proc domain_class {domain} {
    return [expr {[string match lane* $domain] ? "lane" : $domain}]
}

set positions {}
set found_by_class {array 0 lane 0 reg 0}
set expected_by_class {array 0 lane 0 reg 0}
foreach domain [dict values $expected] {
    dict incr expected_by_class [domain_class $domain]
}
set cell_total 0
foreach prefix [lsort -dictionary [lsort -unique [concat [dict keys $expected] [dict keys $groups]]]] {
    set domain [expr {[dict exists $expected $prefix] ? [dict get $expected $prefix] : "-"}]
    set members [expr {[dict exists $groups $prefix] ? [dict get $groups $prefix] : {}}]
    set line [format "%-13s %-6s" $prefix $domain]
    set status ok
    if {$domain eq "-"} {
        problem $item "$prefix is no expected group"
        set status unexpected
    } elseif {![llength $members]} {
        problem $item "$prefix is missing"
        set status missing
    }
    set xs {}
    set ys {}
    foreach kind [dict keys $kinds] {
        lassign [dict get $kinds $kind] master count
        set indices {}
        foreach member $members {
            lassign $member inst member_kind index
            if {$member_kind ne $kind} {
                continue
            }
            lappend indices $index
            set member_master [[$inst getMaster] getName]
            if {$member_master ne $master} {
                problem $item "[$inst getName] is $member_master, not $master"
                set status wrong
            }
        }
        append line [format " %5d" [llength $indices]]
        set wanted {}
        for {set index 0} {$index < $count} {incr index} {
            lappend wanted $index
        }
        if {[llength $members] && [lsort -integer $indices] ne $wanted} {
            problem $item "$prefix has $kind cells numbered [lsort -integer $indices], expected $wanted"
            set status wrong
        }
    }
    foreach member $members {
        lassign [center [lindex $member 0]] x y
        lappend xs $x
        lappend ys $y
    }
    incr cell_total [llength $members]
    if {[llength $members]} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        dict set positions $prefix [list $x $y]
        say [format "%s  %5d  %8.1f  %8.1f  %s" $line [llength $members] [um $x] [um $y] $status]
        if {$status eq "ok"} {
            dict incr found_by_class [domain_class $domain]
        }
    } else {
        say [format "%s  %5d  %8s  %8s  %s" $line 0 - - $status]
    }
}
foreach name $unparsed {
    problem $item "instance $name has a spare name that is not understood"
}
set spare_area 0.0
dict for {prefix members} $groups {
    foreach member $members {
        set master [[lindex $member 0] getMaster]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
say [format "spare cell area %.1f um2, %.2f%% of the core" $spare_area \
    [expr {100.0 * $spare_area / ([um [[$block getCoreArea] dx]] * [um [[$block getCoreArea] dy]])}]]
verdict $item "cells by group" [format "%d of %d groups complete (%d of %d array, %d of %d lane, %d of %d register port), %d cells" \
    [tcl::mathop::+ {*}[dict values $found_by_class]] [dict size $expected] \
    [dict get $found_by_class array] [dict get $expected_by_class array] \
    [dict get $found_by_class lane] [dict get $expected_by_class lane] \
    [dict get $found_by_class reg] [dict get $expected_by_class reg] $cell_total]

# 2 array coverage
# Along a row the distance to the nearest group is the lesser of the nearest group to the west and
# the one to the east. Both come from running minima over the groups sorted by x, so every site of
# every row is evaluated at its centre and no sampling error arises.
set item 2
set coverage_limit 200.0
set array_groups {}
dict for {prefix position} $positions {
    if {[dict exists $expected $prefix] && [dict get $expected $prefix] eq "array"} {
        lappend array_groups [list $prefix {*}$position]
    }
}
set array_groups [lsort -real -index 1 $array_groups]
set group_count [llength $array_groups]
set worst -1.0
set worst_site {}
set site_count 0
set row_count 0
set halo_sites 0
if {!$group_count} {
    problem $item "no array group to measure from"
} else {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $south || [$box yMax] > $north} {
            continue
        }
        incr row_count
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set width [[$row getSite] getWidth]
        set spacing [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set count [$row getSiteCount]

        # sites under a halo or outside the core
        set blocked {}
        foreach halo_box $halo_boxes {
            lassign $halo_box x0 y0 x1 y1
            if {[$box yMin] >= $y1 || [$box yMax] <= $y0} {
                continue
            }
            set first [expr {int(floor(($x0 - $width - $origin) / double($spacing))) + 1}]
            set last [expr {int(ceil(($x1 - $origin) / double($spacing))) - 1}]
            lappend blocked [list $first $last]
        }
        lappend blocked [list -1 [expr {int(ceil(([$core xMin] - $origin) / double($spacing))) - 1}]]
        lappend blocked [list [expr {int(floor(([$core xMax] - $width - $origin) / double($spacing))) + 1}] $count]
        set runs {}
        set start 0
        foreach range [lsort -integer -index 0 $blocked] {
            lassign $range first last
            if {$first > $start} {
                lappend runs [list $start [expr {min($first, $count) - 1}]]
            }
            set start [expr {max($start, $last + 1)}]
        }
        if {$start < $count} {
            lappend runs [list $start [expr {$count - 1}]]
        }

        set west {}
        set best Inf
        foreach group $array_groups {
            lassign $group prefix gx gy
            set best [expr {min($best, abs($y - $gy) - $gx)}]
            lappend west $best
        }
        set east {}
        set best Inf
        foreach group [lreverse $array_groups] {
            lassign $group prefix gx gy
            set best [expr {min($best, abs($y - $gy) + $gx)}]
            lappend east $best
        }
        set east [lreverse $east]
        set group_xs [lmap group $array_groups {lindex $group 1}]

        set row_sites 0
        foreach run $runs {
            lassign $run first last
            set next 0
            for {set site $first} {$site <= $last} {incr site} {
                set x [expr {$origin + $site * $spacing + $width / 2.0}]
                while {$next < $group_count && [lindex $group_xs $next] <= $x} {
                    incr next
                }
                if {$next == 0} {
                    set distance [expr {[lindex $east 0] - $x}]
                } elseif {$next == $group_count} {
                    set distance [expr {$x + [lindex $west end]}]
                } else {
                    set distance [expr {min($x + [lindex $west $next-1], [lindex $east $next] - $x)}]
                }
                if {$distance > $worst} {
                    set worst $distance
                    set worst_site [list [$row getName] $site $x $y]
                }
            }
            incr row_sites [expr {$last - $first + 1}]
        }
        incr site_count $row_sites
        incr halo_sites [expr {$count - $row_sites}]
    }
}
if {$group_count && !$site_count} {
    problem $item "no site of the array found between y [um $south] and [um $north] um"
}
if {$site_count} {
    lassign $worst_site row_name site x y
    set nearest ""
    set nearest_distance Inf
    foreach group $array_groups {
        lassign $group prefix gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $nearest_distance} {
            set nearest $prefix
            set nearest_distance $distance
        }
    }
    say [format "array rows between y %.2f and %.2f um, %d rows, %d sites evaluated, %d sites under a halo or outside the core" \
        [um $south] [um $north] $row_count $site_count $halo_sites]
    say [format "groups measured from: %d array groups, at the mean of their cells' centres" $group_count]
    say [format "worst site: row %s site %d at (%.2f, %.2f) um, %.2f um from %s" \
        $row_name $site [um $x] [um $y] [um $worst] $nearest]
    if {abs($nearest_distance - $worst) > 1} {
        problem $item "running minima and direct search disagree at the worst site"
    }
    if {[um $worst] > $coverage_limit} {
        problem $item [format "worst distance %.2f um over %.0f um" [um $worst] $coverage_limit]
    }
}
verdict $item "array coverage" [format "worst distance %.2f um, limit %.0f um" [expr {$site_count ? [um $worst] : -1}] $coverage_limit]

# clock, reset and tie of every spare flop
set flops {}
dict for {prefix members} $groups {
    foreach member $members {
        lassign $member inst kind
        if {$kind eq "flop"} {
            dict set flops [$inst getName] [list $inst $prefix [clock_trace [$inst findITerm $FLOP_CLOCK_PIN]]]
        }
    }
}

# 3 strip groups
# A strip group is placed at the median of its strip and only legalization moves it, by a few um.
# The limit leaves room for that in a crowded strip and still fails a group that has left its strip.
set item 3
set strip_limit 50.0
say [format "%-12s %-6s %6s  %-21s %9s %9s %9s %9s %9s  %s" group domain cells "clock root" median_x median_y centre_x centre_y distance status]
set strip_instances {}
foreach inst [$block getInsts] {
    foreach {name domain pattern} $SPARE_STRIPS {
        if {[string match $pattern [$inst getName]]} {
            dict lappend strip_instances $name $inst
        }
    }
}
foreach {name domain pattern} $SPARE_STRIPS {
    set prefix spare_$name
    set status ok
    set members [expr {[dict exists $groups $prefix] ? [dict get $groups $prefix] : {}}]
    set roots {}
    dict for {flop entry} $flops {
        if {[lindex $entry 1] eq $prefix} {
            lappend roots [lindex $entry 2 0]
        }
    }
    set roots [lsort -unique $roots]
    set mux [dict get $domain_mux $domain]
    if {![llength $members]} {
        problem $item "$prefix is missing"
        set status missing
    } elseif {$roots ne [list $mux]} {
        problem $item "$prefix flops are clocked from [expr {[llength $roots] ? [join $roots {, }] : {nothing}}], not $mux"
        set status wrong
    }
    if {![dict exists $strip_instances $name]} {
        problem $item "no instance matches $pattern"
        say [format "%-12s %-6s %6d  %-21s %s" $prefix $domain [llength $members] [join $roots ,] "no $pattern"]
        continue
    }
    set registers [dict get $strip_instances $name]
    set middle [expr {[llength $registers] / 2}]
    set median_x [lindex [lsort -real [lmap inst $registers {lindex [center $inst] 0}]] $middle]
    set median_y [lindex [lsort -real [lmap inst $registers {lindex [center $inst] 1}]] $middle]
    if {[dict exists $positions $prefix]} {
        lassign [dict get $positions $prefix] x y
        set distance [um [expr {abs($x - $median_x) + abs($y - $median_y)}]]
        if {$distance > $strip_limit} {
            problem $item [format "%s stands %.1f um from the median of %s" $prefix $distance $pattern]
            set status far
        }
        say [format "%-12s %-6s %6d  %-21s %9.1f %9.1f %9.1f %9.1f %9.1f  %s (%d cells match %s)" $prefix $domain \
            [llength $members] [join $roots ,] [um $median_x] [um $median_y] [um $x] [um $y] $distance $status \
            [llength $registers] $pattern]
    } else {
        say [format "%-12s %-6s %6d  %-21s %9.1f %9.1f %9s %9s %9s  %s" $prefix $domain 0 - [um $median_x] [um $median_y] - - - $status]
    }
}
verdict $item "strip groups" [format "%d strips, limit %.0f um from the median" [expr {[llength $SPARE_STRIPS] / 3}] $strip_limit]

# reset of each domain's registers
# A spare flop must take a reset that registers of its domain take: the net above the buffers and
# inverter pairs of the repair, with the same count of inverters. The core has two resets behind its
# synchronizer, and the repair splits each tree with inverters, so the net that most registers take
# is not the only right one. Registers without a reset, whose pin climbs to a tie cell, count for
# nothing. Tracing only to the synchronizer would pass a net of the wrong polarity, which holds the
# flop in reset.
proc reset_key {net} {
    set inverted 0
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list [$net getName] $inverted]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[is_inverter $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_buffer $master]} {
            return [list [$net getName] $inverted]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}
set domain_keys {}
set domain_reset {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [string match *_reset_sync.* $name]
            || [$inst findITerm RESET_B] eq "NULL" || [$inst findITerm $FLOP_CLOCK_PIN] eq "NULL"} {
        continue
    }
    set root [lindex [clock_trace [$inst findITerm $FLOP_CLOCK_PIN]] 0]
    set net [buffered_root [[$inst findITerm RESET_B] getNet]]
    set source [lindex [clock_trace [$inst findITerm RESET_B]] 0]
    set source_inst [$block findInst $source]
    if {$source_inst ne "NULL" && [[$source_inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    if {$net ne "NULL"} {
        dict incr reset_votes [list $root [$net getName]]
        dict set domain_keys [list $root {*}[reset_key $net]] 1
    }
}
dict for {domain mux} $domain_mux {
    set best ""
    set most 0
    dict for {key votes} $reset_votes {
        if {[lindex $key 0] eq $mux && $votes > $most} {
            set best [lindex $key 1]
            set most $votes
        }
    }
    if {$best eq ""} {
        error "no register with a reset is clocked from $mux"
    }
    dict set domain_reset $domain $best
}

# the port above a net, through buffers and inverters, and the number of inverters
proc port_above {net} {
    set inversions 0
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            return [list [lindex $ports 0] $inversions]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[is_inverter $master]} {
            incr inversions
        } elseif {![is_buffer $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list "" $inversions]
}

# scan stages beside a flop, past buffers
# A stage is a scan flop, a lockup latch or a scan port.
proc scan_previous {net} {
    set net [buffered_root $net]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[string match $::SCAN_IN_PORT* [$bterm getName]]} {
                return "port [$bterm getName]"
            }
        }
        return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm $::SCAN_DATA_PIN] ne "NULL" || [[$inst getMaster] getName] eq $::LOCKUP_LATCH} {
        return [$inst getName]
    }
    return ""
}

proc scan_next {net} {
    set found {}
    set front [list $net]
    for {set level 0} {$level < 64 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {[is_buffer $master]} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {$pin eq $::SCAN_DATA_PIN || ($master eq $::LOCKUP_LATCH && $pin eq [lindex $::LOCKUP_PINS 0])} {
                    lappend found [$inst getName]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match $::SCAN_OUT_PORT* [$bterm getName]]} {
                    lappend found "port [$bterm getName]"
                }
            }
        }
        set front $next
    }
    return $found
}

# 4 spare flops
set item 4
say [format "%-20s %-6s %-21s %6s %-6s %-9s %-34s %-6s %s" flop domain "clock root" stages gates reset "reset synchronizer" D scan]
foreach flop [lsort -dictionary [dict keys $flops]] {
    lassign [dict get $flops $flop] inst prefix trace
    lassign $trace root gates stages
    set domain [expr {[dict exists $expected $prefix] ? [dict get $expected $prefix] : "-"}]
    set mux [expr {[dict exists $domain_mux $domain] ? [dict get $domain_mux $domain] : "-"}]
    set sync [expr {[dict exists $domain_sync $domain] ? [dict get $domain_sync $domain] : "-"}]
    if {$root ne $mux} {
        problem $item "$flop is clocked from $root, not $mux"
    }
    foreach gate $gates {
        problem $item "$flop is clocked through gate $gate"
    }

    # reset, back through buffers and gates to the second stage of a synchronizer
    set reset_net "-"
    set reset_sync "-"
    set net [buffered_root [[$inst findITerm RESET_B] getNet]]
    if {$net ne "NULL"} {
        set reset_net [$net getName]
        set front [list $net]
        for {set level 0} {$level < 64 && $reset_sync eq "-" && [llength $front]} {incr level} {
            set next {}
            foreach above $front {
                set driver [$above getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source_name [[$driver getInst] getName]
                if {[set position [string first ".stage2_q" $source_name]] > 0} {
                    set reset_sync [string range $source_name 0 [expr {$position - 1}]]
                    break
                }
                if {[[$driver getInst] findITerm $FLOP_CLOCK_PIN] ne "NULL"} {
                    continue
                }
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
            set front $next
        }
    }
    if {$reset_sync ne $sync} {
        problem $item "$flop is reset by net $reset_net from [expr {$reset_sync eq {-} ? {no synchronizer} : $reset_sync}], not $sync"
    }
    if {$domain ne "-" && $reset_net ne "-"
            && ![dict exists $domain_keys [list [dict get $domain_mux $domain] {*}[reset_key $net]]]} {
        problem $item "$flop is reset by net $reset_net, which no register of $domain takes with the same polarity; most take [dict get $domain_reset $domain]"
    }

    # A flop in use keeps its clock, reset and chain, and only its D leaves the tielo.
    set tie "-"
    set driver [pin_driver [$inst findITerm $FLOP_DATA_PIN]]
    if {$driver ne "NULL"} {
        set tie [[$driver getInst] getName]
        if {[dict exists $used $flop]} {
            set tie "in use"
        } elseif {[[[$driver getInst] getMaster] getName] ne "sg13g2_tielo" || ![string match ${prefix}_tielo* $tie]} {
            problem $item "$flop has D on $tie, not on a tielo of $prefix"
        } else {
            set tie [string range $tie [string length ${prefix}_] end]
        }
    } else {
        problem $item "$flop has D undriven"
    }

    # The output of a flop in use has new loads, so the chain is followed to the next scan stage.
    set scan stitched
    lassign [port_above [[$inst findITerm $SCAN_ENABLE_PIN] getNet]] enable_port inversions
    set previous [scan_previous [[$inst findITerm $SCAN_DATA_PIN] getNet]]
    set following [scan_next [[$inst findITerm $FLOP_OUTPUT_PIN] getNet]]
    if {$enable_port ne $SCAN_ENABLE_PORT || $inversions % 2} {
        set scan open
        problem $item "$flop has $SCAN_ENABLE_PIN on [expr {$enable_port eq {} ? {no port} : $enable_port}] through $inversions inverters, not on $SCAN_ENABLE_PORT"
    }
    if {$previous eq ""} {
        set scan open
        problem $item "$flop has $SCAN_DATA_PIN on no scan stage"
    }
    if {[llength $following] != 1} {
        set scan open
        problem $item "$flop feeds [plural [llength $following] {scan stage}] from $FLOP_OUTPUT_PIN, not one"
    }
    say [format "%-20s %-6s %-21s %6d %-6s %-9s %-34s %-6s %s" $flop $domain $root $stages \
        [expr {[llength $gates] ? [join $gates ,] : "none"}] $reset_net $reset_sync $tie $scan]
}
if {![dict size $flops]} {
    problem $item "no spare flop found"
}
verdict $item "spare flops" [format "%d flops, %d behind a clock gate" [dict size $flops] \
    [llength [lmap entry [dict values $flops] {expr {[llength [lindex $entry 2 1]] ? 1 : [continue]}}]]]

# 5 ties and open outputs
# A tie that has lost every load to a change in metal alone is only reported.
set item 5
say [format "%-20s %5s  %-24s %s" tie loads net "loads outside the group"]
set tie_count 0
set unloaded {}
set gates_in_use 0
set tied 0
set open 0
set inputs 0
set outputs 0
foreach prefix [lsort -dictionary [dict keys $groups]] {
    foreach member [dict get $groups $prefix] {
        lassign $member inst kind
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $tie_values $master]} {
            incr tie_count
            set outside {}
            set count 0
            set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
            if {$net ne "NULL"} {
                foreach load [loads $net] {
                    incr count
                    if {![string match ${prefix}_* $load]} {
                        lappend outside $load
                    }
                }
            }
            if {$count > $SPARE_TIE_FANOUT} {
                problem $item "$name drives $count loads, more than $SPARE_TIE_FANOUT"
            }
            if {!$count} {
                lappend unloaded $name
            }
            say [format "%-20s %5d  %-24s %s" $name $count [expr {$net eq "NULL" ? "-" : [$net getName]}] \
                [expr {[llength $outside] ? [join $outside ,] : "none"}]]
            continue
        }
        if {$kind eq "flop"} {
            continue
        }
        if {[dict exists $used $name]} {
            incr gates_in_use
            continue
        }
        set value [expr {[dict exists $SPARE_TIE_VALUES $master] ? [dict get $SPARE_TIE_VALUES $master] : ""}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                incr inputs
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL"} {
                    problem $item "$name/$pin is undriven"
                    continue
                }
                set tie [$driver getInst]
                set tie_master [[$tie getMaster] getName]
                if {![dict exists $tie_values $tie_master] || ![string match ${prefix}_tie* [$tie getName]]} {
                    problem $item "$name/$pin is driven by [$tie getName], not a tie of $prefix"
                } elseif {$value ne "" && [dict get $tie_values $tie_master] != $value} {
                    problem $item "$name/$pin is tied to [dict get $tie_values $tie_master], expected $value"
                } else {
                    incr tied
                }
            } elseif {[$iterm isOutputSignal]} {
                incr outputs
                if {$net eq "NULL" || ![llength [loads $net]]} {
                    incr open
                } else {
                    problem $item "$name/$pin drives [plural [llength [loads $net]] load]"
                }
            }
        }
    }
}
if {!$tie_count || !$inputs || !$outputs} {
    problem $item "found $tie_count ties, $inputs gate inputs and $outputs gate outputs"
}
if {[llength $unloaded]} {
    say "ties without a load: [join $unloaded {, }]"
}
verdict $item "ties and outputs" [format "%d ties, %d without a load, %d of %d gate inputs on a tie of their group, %d of %d gate outputs open, %s in use not counted" \
    $tie_count [llength $unloaded] $tied $inputs $open $outputs [plural $gates_in_use gate]]

# 6 spares in use
# Every input of a cell in use must be driven, and a listed cell that is still free makes the
# list stale.
set item 6
say [format "%-20s %-13s %-16s %s" cell group master pins]
dict for {name entry} $used {
    lassign $entry inst prefix kind
    if {[is_free $inst $prefix $kind]} {
        problem $item "$name is listed as in use but is still free"
    }
    set pins {}
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [signal_iterms $inst]] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        lappend pins "$pin=[expr {$net eq {NULL} ? {-} : [$net getName]}]"
        if {[$iterm isInputSignal] && ($net eq "NULL" || ([$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]))} {
            problem $item "$name/$pin is undriven"
        }
    }
    say [format "%-20s %-13s %-16s %s" $name $prefix [[$inst getMaster] getName] [join $pins " "]]
}
if {![dict size $used]} {
    say "no cell in use"
}
say ""
say [format "%-6s %-16s %6s %6s %6s %9s" kind master cells "in use" free "not free"]
set free_total 0
set used_groups [lsort -unique [lmap entry [dict values $used] {lindex $entry 1}]]
foreach kind [dict keys $kinds] {
    set master [lindex [dict get $kinds $kind] 0]
    if {[dict exists $tie_values $master]} {
        continue
    }
    set cells 0
    set in_use 0
    set free 0
    dict for {prefix members} $groups {
        foreach member $members {
            lassign $member inst member_kind
            if {$member_kind ne $kind || [[$inst getMaster] getName] ne $master} {
                continue
            }
            incr cells
            if {[dict exists $used [$inst getName]]} {
                incr in_use
            } elseif {[is_free $inst $prefix $kind]} {
                incr free
            }
        }
    }
    incr free_total $free
    say [format "%-6s %-16s %6d %6d %6d %9d" $kind $master $cells $in_use $free [expr {$cells - $in_use - $free}]]
}
verdict $item "spares in use" [format "%s in use in %s, %d free cells left, ties not counted" \
    [plural [dict size $used] cell] [plural [llength $used_groups] group] $free_total]

say [format "run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[dict size $problems]} {
    set titles {1 "cells by group" 2 "array coverage" 3 "strip groups" 4 "spare flops" 5 "ties and outputs" 6 "spares in use"}
    say "SPARES FAIL: [join [lmap item [lsort [dict keys $problems]] {format {item %s %s} $item [dict get $titles $item]}] {, }]"
    close $report
    exit 1
}
say [format "SPARES PASS: %d groups, worst array distance %.1f um, no spare flop behind a clock gate, %s in use" \
    [dict size $groups] [um $worst] [plural [dict size $used] cell]]
close $report
