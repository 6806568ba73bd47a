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
if {[llength $tap_memories] != 6 || [llength $delay_memories] != 1} {
    error "expected six tap memories and one delay memory, found [llength $tap_memories] and [llength $delay_memories]"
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

set corridor [expr {$core_width - 2 * $tap_width}]
if {$corridor < $MIN_CORRIDOR_WIDTH} {
    error [format "corridor of %.2f um is under %.0f um" $corridor $MIN_CORRIDOR_WIDTH]
}
set die_area [expr {$die_x1 * $die_y1}]
if {$die_area > $DIE_AREA_LIMIT} {
    error [format "die of %.2f x %.2f um is %.0f um2, over %.0f um2" $die_x1 $die_y1 $die_area $DIE_AREA_LIMIT]
}

initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer $TRACK_LAYERS {
    make_tracks $layer -x_offset 0 -x_pitch $TRACK_PITCH_X -y_offset 0 -y_pitch $TRACK_PITCH_Y
}
set_layers

# memories
# Memories 0 and 5 stand at the west end of the north and south rows, memories 1 and 4 at the east
# end, with the corridor between them. Memories 2, 3 and the delay memory stand in the column below
# memory 1, flush with the east edge. Every pin edge faces a band of standard cells: memory 2 and
# the delay memory face south, memory 3 faces north, and the north row faces south and the south
# row north. No memory is turned, because the grid crosses their Metal4 supply pins with Metal5.
proc place_memory {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set north_y [snap [expr {$core_y1 - $tap_height}] $grid]
set east_x [snap [expr {$core_x1 - $tap_width}] $grid]
lassign $tap_memories memory0 memory1 memory2 memory3 memory4 memory5
place_memory $memory0 $core_x0 $north_y R0
place_memory $memory1 $east_x $north_y R0
place_memory $memory4 $east_x $core_y0 MX
place_memory $memory5 $core_x0 $core_y0 MX

lassign $EAST_BANDS north_band upper_band lower_band
set memory2_y [snap [expr {$north_y - $north_band - $tap_height}] $grid]
set delay_y [snap [expr {$memory2_y - $upper_band - $delay_height}] $grid]
set memory3_y [snap [expr {$delay_y - $lower_band - $tap_height}] $grid]
set south_band [expr {$memory3_y - $core_y0 - $tap_height}]
foreach band [list $north_band $upper_band $lower_band $south_band] {
    if {$band < $MIN_EAST_BAND} {
        error [format "a band of %.2f um in the east column is under %.0f um" $band $MIN_EAST_BAND]
    }
}
set delay_x [snap [expr {$core_x1 - $delay_width}] $grid]
place_memory $memory2 $east_x $memory2_y R0
place_memory $delay_memory $delay_x $delay_y R0
place_memory $memory3 $east_x $memory3_y MX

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

# corridor
# The corridor between the rows is kept free of cells. It carries the wires between the column's
# bands and the west half, which turn there at the memories' corners, and the hold buffers that
# repair put there in front of the memories' pins left up to 88 tracks of overflow.
odb::dbBlockage_create $block [expr {round(($core_x0 + $tap_width) * $dbu)}] [expr {round(($core_y0 + $tap_height) * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round($north_y * $dbu)}]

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

set row_top [expr {$north_y - $MACRO_PLACE_HALO}]
set row_bottom [expr {$core_y0 + $tap_height + $MACRO_PLACE_HALO}]
set west_end [expr {$core_x0 + $tap_width}]

# west, lanes from north to south
set lane_patterns {}
foreach name [lsort -dictionary [lsearch -all -inline $pins_left rx_clk*]] {
    set lane [string range $name 6 end]
    lappend lane_patterns rx_clk$lane rx_rst${lane}_n rx_data$lane rx_ctrl$lane
}
place_group west $row_top $row_bottom $lane_patterns

# east, drive, DAC and timing block from north to south, beside the band that holds the delay
# memory's pins, so that their wires reach the correction unit without passing a memory
place_group east [expr {$delay_y - $MACRO_PLACE_HALO}] [expr {$memory3_y + $tap_height + $MACRO_PLACE_HALO}] \
    {drive*_in dac*_out tm_frame tm_rev tm_ramp}

# north, register port over memory 0, core clock and monitor input in the corridor
place_group north $core_x0 $west_end {cfg_clk cfg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
place_group north $west_end $east_x {core_clk core_rst_n mon_in}

# south, monitor output in the corridor, test and scan west of it
place_group south $west_end $east_x {mon_out}
place_group south $core_x0 $west_end {test_clk test_mode scan_en scan_in scan_out}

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
    die_area_um2 [format %.0f $die_area] \
    corridor_um [format %.2f $corridor] \
    band_north_um [format %.2f $north_band] \
    band_upper_um [format %.2f $upper_band] \
    band_lower_um [format %.2f $lower_band] \
    band_south_um [format %.2f $south_band]]

file mkdir $RESULTS_DIR/floorplan
set channel [open $RESULTS_DIR/floorplan/$DESIGN_NAME.figures w]
foreach {name value} $figures {
    puts $channel "$name $value"
    puts "floorplan $name $value"
}
close $channel

save_stage floorplan
