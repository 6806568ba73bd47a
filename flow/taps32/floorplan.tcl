source flow/settings.tcl

read_libraries
read_verilog $NETLIST
link_design $DESIGN_NAME
read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]

proc lib_area {master_name} {
    set cell [get_lib_cells -quiet */$master_name]
    if {![llength $cell]} {
        error "no Liberty view of $master_name"
    }
    return [get_property [lindex $cell 0] area]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# cell and macro areas
# Flops are counted as the scan flops that they become after the swap.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    set area [lib_area $name]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $SCAN_FLOP_MAP $name]} {
        set scan_growth [expr {$scan_growth + [lib_area [dict get $SCAN_FLOP_MAP $name]] - $area}]
    }
}
set cell_area [expr {$cell_area + $scan_growth}]

# tap and delay memories
set tap_memories {}
set delay_memories {}
foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $TAP_MEMORY_MASTER} {
        if {![regexp {(\d+)} [$inst getName] -> index]} {
            error "tap memory [$inst getName] has no index in its name"
        }
        lappend tap_memories [list $index $inst]
    } elseif {$master_name eq $DELAY_MEMORY_MASTER} {
        lappend delay_memories $inst
    } else {
        error "macro [$inst getName] of $master_name has no place in the floorplan"
    }
}
set tap_memories [lmap entry [lsort -integer -index 0 $tap_memories] {lindex $entry 1}]
if {[llength $tap_memories] != 8 || [llength $delay_memories] != 1} {
    error "expected eight tap memories and one delay memory, found [llength $tap_memories] and [llength $delay_memories]"
}
set delay_memory [lindex $delay_memories 0]
set tap_master [[lindex $tap_memories 0] getMaster]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set tap_height [expr {[$tap_master getHeight] / double($dbu)}]
set delay_width [expr {[[$delay_memory getMaster] getWidth] / double($dbu)}]
set delay_height [expr {[[$delay_memory getMaster] getHeight] / double($dbu)}]

# outline
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $CORE_SIZE core_width core_height
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
    || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "core of $core_width x $core_height um is not whole sites and rows"
}
set core_x0 [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set core_y0 [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

set corridor [expr {$core_width - 3 * $tap_width - $MACRO_PAIR_SPACING}]
if {$corridor < $MIN_CORRIDOR_WIDTH} {
    error [format "corridor of %.2f um is under %.0f um" $corridor $MIN_CORRIDOR_WIDTH]
}

initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer $TRACK_LAYERS {
    make_tracks $layer -x_offset 0 -x_pitch $TRACK_PITCH_X -y_offset 0 -y_pitch $TRACK_PITCH_Y
}
set_layers

# memories
# The north row runs 0, 1, 2 from west to east and the south row 5, 6, 7 from east to west, pins
# facing the array, as the six memories of release 1.4 stand. Memories 3 and 4 stand between the
# rows west of the corridor's line, 3 in the north half and 4 in the south half, because the
# interpolator clocks the blend of memories 0 to 3 from a window flop of the north half and that of
# memories 4 to 7 from one of the south half.
proc place_memory {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set north_y [snap [expr {$core_y1 - $tap_height}] $grid]
set inner_x [snap [expr {$core_x0 + $tap_width + $MACRO_PAIR_SPACING}] $grid]
set east_x [snap [expr {$core_x1 - $tap_width}] $grid]
lassign $tap_memories memory0 memory1 memory2 memory3 memory4 memory5 memory6 memory7
place_memory $memory0 $core_x0 $north_y R0
place_memory $memory1 $inner_x $north_y R0
place_memory $memory2 $east_x $north_y R0
place_memory $memory5 $east_x $core_y0 MX
place_memory $memory6 $inner_x $core_y0 MX
place_memory $memory7 $core_x0 $core_y0 MX

# The delay memory stands its halo back from the core's east edge, so that no row is left beside
# it and the 30 um to the die's edge carry the wires that pass it.
set delay_x [snap [expr {$core_x1 - $DELAY_MEMORY_EDGE_SETBACK - $delay_width}] $grid]
set delay_y [snap [expr {($core_y0 + $core_y1 - $delay_height) / 2.0}] $grid]
place_memory $delay_memory $delay_x $delay_y R0

# The middle memories stand west of the corridor's line with their halo, and east of the lane
# receivers' strip along the west edge.
set middle_x [snap $MIDDLE_MEMORY_X $grid]
if {$middle_x + $tap_width + $MACRO_PLACE_HALO > $inner_x + $tap_width + 1e-6} {
    error [format "memories 3 and 4 at x = %.2f um reach into the corridor's line" $middle_x]
}
if {$middle_x - $MACRO_PLACE_HALO < $core_x0 + $LANE_STRIP_WIDTH} {
    error [format "memories 3 and 4 at x = %.2f um reach into the lane strip" $middle_x]
}
set row_top [expr {$north_y - $MACRO_PLACE_HALO}]
set row_bottom [expr {$core_y0 + $tap_height + $MACRO_PLACE_HALO}]
switch $MIDDLE_MEMORY_ARRANGEMENT {
    pair {
        # back to back about the middle of the array, 3 facing north and 4 facing south
        set middle [expr {($row_top + $row_bottom) / 2.0}]
        set memory3_y [snap [expr {$middle + $MACRO_PAIR_SPACING / 2.0}] $grid]
        set memory4_y [snap [expr {$middle - $MACRO_PAIR_SPACING / 2.0 - $tap_height}] $grid]
        set memory3_orient MX
        set memory4_orient R0
    }
    bands {
        # each across a band from its row's pin edge, facing it
        set memory3_y [snap [expr {$north_y - $MIDDLE_BAND - $tap_height}] $grid]
        set memory4_y [snap [expr {$core_y0 + $tap_height + $MIDDLE_BAND}] $grid]
        set memory3_orient MX
        set memory4_orient R0
    }
    default {
        error "no arrangement $MIDDLE_MEMORY_ARRANGEMENT of the middle memories"
    }
}
place_memory $memory3 $middle_x $memory3_y $memory3_orient
place_memory $memory4 $middle_x $memory4_y $memory4_orient

# The halo is cut from the rows and also kept by a blockage, which global placement respects.
cut_rows -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] \
        [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
        [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# pins
# Each group is spread evenly over its span of the edge, in the order given, on the first layer
# or, where the pitch is tight, alternating between the layers.
set pins_left [lmap bterm [$block getBTerms] {$bterm getName}]

proc bit_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

proc take_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach name $::pins_left {
            regexp {^(.*?)(?:\[\d+\])?$} $name -> base
            if {[string match $pattern $base]} {
                lappend matched $name
            }
        }
        if {![llength $matched]} {
            error "pin pattern $pattern matches no port"
        }
        foreach name [lsort -command bit_order $matched] {
            lappend names $name
            set ::pins_left [lsearch -all -inline -not -exact $::pins_left $name]
        }
    }
    return $names
}

proc place_group {side from to patterns} {
    set names [take_pins $patterns]
    set count [llength $names]
    if {$side in {north south}} {
        set layers $::IO_PLACER_V
        set pitch $::TRACK_PITCH_X
        set size [list $::IO_PIN_WIDTH $::IO_PIN_LENGTH]
    } else {
        set layers $::IO_PLACER_H
        set pitch $::TRACK_PITCH_Y
        set size [list $::IO_PIN_LENGTH $::IO_PIN_WIDTH]
    }
    set step [expr {($to - $from) / double($count)}]
    if {abs($step) >= 2 * $pitch} {
        set layers [lrange $layers 0 0]
    }
    if {abs($step) * [llength $layers] < $pitch} {
        error "$count pins do not fit between $from and $to on the $side edge"
    }
    set index 0
    foreach name $names {
        set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $side {
            north { set location [list $along $::die_y1] }
            south { set location [list $along 0] }
            west { set location [list 0 $along] }
            east { set location [list $::die_x1 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set north_pair_end [expr {$inner_x + $tap_width}]

# west, lanes from north to south
set lane_patterns {}
foreach name [lsort -dictionary [lsearch -all -inline $pins_left rx_clk*]] {
    set lane [string range $name 6 end]
    lappend lane_patterns rx_clk$lane rx_rst${lane}_n rx_data$lane rx_ctrl$lane
}
place_group west $row_top $row_bottom $lane_patterns

# east, drive, DAC and timing block from north to south
place_group east $row_top $row_bottom {drive*_in dac*_out tm_frame tm_rev tm_ramp}

# north, register port over memories 0 and 1, core clock and monitor input in the corridor
place_group north $core_x0 $north_pair_end {cfg_clk cfg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
place_group north $north_pair_end $east_x {core_clk core_rst_n mon_in}

# south, monitor output in the corridor, test and scan west of it
place_group south $north_pair_end $east_x {mon_out}
place_group south $core_x0 $north_pair_end {test_clk test_mode scan_en scan_in scan_out}

if {[llength $pins_left]} {
    error "ports without a side: [lrange $pins_left 0 19]"
}

# figures
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$core_width / $core_height}]
set figures [list \
    cell_area_um2 [format %.1f $cell_area] \
    scan_growth_um2 [format %.1f $scan_growth] \
    macro_area_um2 [format %.1f $macro_area] \
    core_width_um [format %.2f $core_width] \
    core_height_um [format %.2f $core_height] \
    die_width_um [format %.2f $die_x1] \
    die_height_um [format %.2f $die_y1] \
    utilization_pct [format %.2f $utilization] \
    aspect_ratio [format %.4f $aspect] \
    corridor_um [format %.2f $corridor] \
    middle_arrangement $MIDDLE_MEMORY_ARRANGEMENT \
    memory3_um [format "%.2f,%.2f" $middle_x $memory3_y] \
    memory4_um [format "%.2f,%.2f" $middle_x $memory4_y]]

file mkdir $RESULTS_DIR/floorplan
set channel [open $RESULTS_DIR/floorplan/$DESIGN_NAME.figures w]
foreach {name value} $figures {
    puts $channel "$name $value"
    puts "floorplan $name $value"
}
close $channel

save_stage floorplan
