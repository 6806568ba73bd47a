set DESIGN_NAME blff

# platform
set KIT_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The layout views are those that sign-off reads, the platform's where it has one and else the
# kit's. The kit's technology LEF names its via rules otherwise, and a DEF written against it
# does not read back with the platform's.
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set MEMORY_MASTERS {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set ADDITIONAL_LEFS {}
set SLOW_LIB_FILES [list $KIT_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set FAST_LIB_FILES [list $KIT_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set ADDITIONAL_GDS {}
foreach memory $MEMORY_MASTERS {
    set lef $PLATFORM_DIR/lef/$memory.lef
    if {![file exists $lef]} {
        set lef $KIT_DIR/sg13g2_sram/lef/$memory.lef
    }
    lappend ADDITIONAL_LEFS $lef
    set gds $PLATFORM_DIR/gds/$memory.gds
    if {![file exists $gds]} {
        set gds $KIT_DIR/sg13g2_sram/gds/$memory.gds
    }
    lappend ADDITIONAL_GDS $gds
    lappend SLOW_LIB_FILES $KIT_DIR/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
    # The kit characterizes its memories at -55 C for the fast corner, the cells at -40 C.
    lappend FAST_LIB_FILES $KIT_DIR/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib
}
set SC_GDS $PLATFORM_DIR/gds/sg13g2_stdcell.gds
set RCX_RULES $PLATFORM_DIR/IHP_rcx_patterns.rules
set KLAYOUT_TECH_FILE $PLATFORM_DIR/sg13g2.lyt
set KLAYOUT_LAYER_MAP $PLATFORM_DIR/sg13g2.map
set SETRC_FILE $PLATFORM_DIR/setRC.tcl
set PLACE_SITE CoreSite
set TIEHI_CELL_AND_PORT {sg13g2_tiehi L_HI}
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# inputs and results
set NETLIST build/synth/blff.v
set SDC_FILE constraints/blff_func.sdc
# From the clock tree on, shift mode is timed and repaired beside the functional mode.
set MODES {func constraints/blff_func.sdc shift constraints/blff_shift.sdc}
set RESULTS_DIR build

# floorplan
set CORE_UTILIZATION 46
set CORE_ASPECT_RATIO 1.6
# Release 1.2 keeps the outline of release 1.1, which these two settings gave for its cells. The
# core is therefore fixed here, and the utilization is only reported.
set CORE_SIZE {1880.64 1175.58}
# The core stands back from the die by this channel, so that pins can stand anywhere along an edge
# and the register port reaches the array over the north row.
set CORE_MARGIN 20
set TAP_MEMORY_MASTER RM_IHPSG13_1P_256x48_c2_bm_bist
set DELAY_MEMORY_MASTER RM_IHPSG13_1P_256x32_c2_bm_bist
set MACRO_PAIR_SPACING 10
set MACRO_PLACE_HALO 10
set MIN_CORRIDOR_WIDTH 60
set TRACK_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5}
set TRACK_PITCH_X 0.48
set TRACK_PITCH_Y 0.42
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set IO_PLACER_H {Metal3}
set IO_PLACER_V {Metal2 Metal4}
set IO_PIN_WIDTH 0.2
set IO_PIN_LENGTH 1.0

# power grid
set POWER_NET VDD
set GROUND_NET VSS
set RAIL_LAYER Metal1
set RAIL_WIDTH 0.44
set STRAP_H_LAYER Metal5
set STRAP_H_WIDTH 2.2
set STRAP_H_PITCH 75.6
# Metal5 straps stand midway between two rails, because a via stack from a rail up to TopMetal1
# cannot pass under a Metal5 strap of the other net.
set STRAP_H_OFFSET 13.23
set STRAP_V_LAYER TopMetal1
set STRAP_V_WIDTH 2.2
set STRAP_V_PITCH 75.6
set STRAP_V_OFFSET 13.6
set MACRO_STRAP_WIDTH 2.2
set MACRO_STRAP_PITCH 20.0
set MACRO_STRAP_OFFSET 10.0
set MACRO_GRID_HALO 2.0

# scan
set SCAN_CHAINS 8
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_ENABLE_PORT scan_en
# plain flop and its scan twin
set SCAN_FLOP_MAP {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set SCAN_DATA_PIN SCD
set SCAN_ENABLE_PIN SCE
set FLOP_CLOCK_PIN CLK
set FLOP_DATA_PIN D
set FLOP_OUTPUT_PIN Q
set LOCKUP_LATCH sg13g2_dllrq_1
set LOCKUP_PINS {D GATE_N RESET_B Q}
set CLOCK_GATE_MASTERS {sg13g2_slgcp_1 sg13g2_lgcp_1}
set CLOCK_GATE_CLOCK_PIN CLK
set CLOCK_GATE_OUTPUT_PIN GCLK
set CLOCK_GATE_ENABLE_PIN GATE
set CLOCK_GATE_TEST_PIN SCE
# A gate serves the registers within this span, and a group of registers spread wider gets a copy
# of its gate for each cluster, down to clusters of this many registers.
set CLOCK_GATE_SPAN 300
set CLOCK_GATE_MIN_REGISTERS 24
set CLOCK_BUFFER_INPUT_PIN A
set SYNC_FIRST_STAGE_PATTERNS {*stage1_q*}
set SCAN_ENABLE_BUFFER sg13g2_buf_4
set SCAN_ENABLE_FANOUT 8
set SCAN_BAND_HEIGHT 20

# placement
set PLACE_DENSITY 0.60
set PIN_REGISTER_FENCES {mon_in mon_out}
set PIN_REGISTER_FENCE_DENSITY 0.4
set PIN_REGISTER_FENCE_SPREAD 3
set PIN_REGISTER_FENCE_SETBACK 20
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
set SETUP_SLACK_MARGIN 0.0
set MAX_REPAIR_BUFFER_PERCENT 20
set DETAIL_PLACEMENT_DISPLACEMENT 0
set REPORT_PATH_COUNT 20
set PORT_BUFFER sg13g2_buf_2
set CASE_INPUTS {test_mode scan_en scan_in*}

# spare cells
# Groups of 16 cells for later changes in metal alone stand on a grid over the array between the
# memory rows, with one more beside each lane's entries and one beside the register port.
set SPARE_GRID {10 5}
set SPARE_FLOP sg13g2_sdfrbp_1
set SPARE_CELLS {
    flop  sg13g2_sdfrbp_1 2
    nand  sg13g2_nand2_1  2
    nor   sg13g2_nor2_1   2
    inv   sg13g2_inv_1    2
    mux   sg13g2_mux2_1   1
    xor   sg13g2_xor2_1   1
    aoi   sg13g2_a21oi_1  1
    oai   sg13g2_o21ai_1  1
    buf   sg13g2_buf_4    1
    tiehi sg13g2_tiehi    2
    tielo sg13g2_tielo    1
}
# The three tie cells carry exactly the 24 tied inputs of a group, eight each.
set SPARE_TIE_FANOUT 8
set SPARE_TIE_VALUES {
    sg13g2_sdfrbp_1 0
    sg13g2_nand2_1  1
    sg13g2_nor2_1   0
    sg13g2_inv_1    1
    sg13g2_mux2_1   1
    sg13g2_xor2_1   0
    sg13g2_a21oi_1  1
    sg13g2_o21ai_1  1
    sg13g2_buf_4    1
}
set SPARE_DOMAINS {
    array u_core_clk_mux.u_mux  u_core_reset_sync
    lane0 u_rx_clk_mux0.u_mux   {g_lane_reset\[0\].u_rx_reset_sync}
    lane1 u_rx_clk_mux1.u_mux   {g_lane_reset\[1\].u_rx_reset_sync}
    lane2 u_rx_clk_mux2.u_mux   {g_lane_reset\[2\].u_rx_reset_sync}
    lane3 u_rx_clk_mux3.u_mux   {g_lane_reset\[3\].u_rx_reset_sync}
    reg   u_cfg_clk_mux.u_mux   u_cfg_reset_sync
}
set SPARE_CLOCK_MUX_OUTPUT X
set SPARE_RESET_DEPTH 8
set SPARE_STRIPS {
    lane0 lane0 u_lane_rx0.entry_q*
    lane1 lane1 u_lane_rx1.entry_q*
    lane2 lane2 u_lane_rx2.entry_q*
    lane3 lane3 u_lane_rx3.entry_q*
    reg   reg   u_reg_port.*
}
set SPARE_MACRO_MARGIN 8
set SPARE_MAX_DISPLACEMENT 0

# clock tree
# Stages from the clock tree on are timed and repaired at both corners.
set CORNERS {slow fast}
set MEMORY_CLOCK_PIN A_CLK
set MEMORY_OUTPUT_PATTERN A_DOUT*
set CTS_BUFFERS {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUFFER sg13g2_buf_16
# Leaves are filled up to the fanout limit of 8. Clusters of at most 60 um left 4.3 sinks a leaf
# on average, and 100 um gives about 7, which saves clock power at about 0.15 ns more insertion.
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 100
set CTS_MAX_SKEW 0.25
set CLOCK_FANOUT 8
set SETUP_SLACK_MARGIN_CTS 0.1
# Routing takes up to 30 ps of hold back, most of it on paths into the memories, so repair keeps
# this much in hand.
set HOLD_SLACK_MARGIN 0.1
set MAX_HOLD_BUFFER_PERCENT 30

# global route
# Metal2 is kept sparse because crowding it slows detailed routing most. The channel east of the
# delay memory takes the wires to the drive and DAC pins beside it, and overflowed there by two to
# three tracks at 0.65 and by one at 0.5 in release 1.2, so Metal2 keeps 0.4.
set GRT_LAYER_ADJUSTMENTS {Metal2 0.4 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set GRT_CONGESTION_ITERATIONS 50
# Five percent of the core clock period, the placed miss that the plan allows before routing.
set ROUTE_START_SETUP_MISS 0.376
set DIODE_CELL sg13g2_antennanp
set ANTENNA_RATIO_MARGIN 10

# detailed route
set DRT_END_ITERATION 64
set DRT_VIA_IN_PIN_BOTTOM Metal1
set DRT_VIA_IN_PIN_TOP Metal1

# finish
# Decap cells fill the free sites ahead of plain fill. The fill of four and eight sites is left out
# there, since the filler takes the widest cell first and would leave the decaps the gaps only. A
# side of a cell whose Metal1 an abutted decap would bring under the Metal1 space gets a one-site
# guard, and no side of the kit's cells needs one.
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set DECAP_CELLS {sg13g2_decap_8 sg13g2_decap_4}
set DECAP_PLAIN_FILL {sg13g2_fill_2 sg13g2_fill_1}
set DECAP_GUARD_CELL sg13g2_fill_1
# rule M1.b of the layout rules
set METAL1_MIN_SPACE 0.18
# Thin-oxide gate capacitance per area in fF/um2, from the oxide thickness (toxo) and permittivity
# (epsroxo 3.9) of the kit's low-voltage PSP models, 2.2404 nm for NMOS and 1.9704 nm for PMOS. The
# physical oxide of the process specification (2.45 and 2.65 nm) gives 14.1 and 13.0 fF/um2. Overlap,
# junction and depletion are left out, and a small-signal simulation of the cell netlists at 1.2 V
# and 27 C gives about three quarters of these figures.
set GATE_CAPACITANCE {sg13_lv_nmos 15.41 sg13_lv_pmos 17.52}
# Steady operation at the workload's turn length, 38.8 mW at the typical corner (an estimate), is
# 38.8 mW / (1.2 V)^2 / 133 MHz of switched capacitance per core cycle. The decaps aim at five times it.
set SWITCHED_CAPACITANCE_PF 203.0

# supply feed points
# The chip's TopMetal2 straps of each supply run east to west at this pitch, those of the two nets
# half a pitch apart. The offset places the first VDD strap above the block's south edge.
set FEED_LAYER TopMetal1
set FEED_PITCH 150.0
set FEED_OFFSET 75.0
set FEED_FILE signoff/blff.power.toml

proc read_libraries {{corners slow}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach lef [list $::TECH_LEF $::SC_LEF {*}$::ADDITIONAL_LEFS] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [set ::[string toupper $corner]_LIB_FILES] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# A constraint that matches nothing only warns in the timer, so the flow stops on it here. Modes
# after the first get a scene at every corner, so that repair sees their paths too. The scenes
# must stand before the mode's constraints are read, because its port budgets count from the mean
# clock arrival in them.
proc read_constraints {{modes {}}} {
    if {![llength $modes]} {
        set modes [list func $::SDC_FILE]
    }
    set scenes [lmap scene [sta::scenes] {$scene name}]
    foreach {mode file} $modes {
        set_mode $mode
        if {$mode ne [lindex $modes 0]} {
            foreach corner $::CORNERS {
                if {"${corner}_$mode" ni $scenes} {
                    define_scene ${corner}_$mode -mode $mode -liberty [set ::[string toupper $corner]_LIB_FILES]
                }
            }
        }
        tee -variable sdc_log -quiet [list read_sdc $file]
        set misses [regexp -all -line -inline {^.*(?:not found|matched no|no objects|ignored).*$} $sdc_log]
        if {[llength $misses]} {
            error "constraints of $mode match nothing: [join $misses {; }]"
        }
    }
    set_mode [lindex $modes 0]
    source $::SETRC_FILE
    set_dont_use $::DONT_USE_CELLS
}

# The database keeps the via resistance that the platform's RC settings give the timing estimate
# (2 ohm for Via1, against 20 in the technology LEF). Each cut layer gets the LEF's value back
# before extraction, which is what sign-off extracts with.
proc set_tech_via_resistance {} {
    set channel [open $::TECH_LEF]
    set layer ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([-+.0-9eE]+)\s*;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {[$tech_layer getType] eq "CUT"} {
                $tech_layer setResistance $ohms
            }
        }
    }
    close $channel
}

proc set_layers {} {
    set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
        -clock $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

proc load_stage {stage {corners slow} {modes {}}} {
    read_libraries $corners
    read_db $::RESULTS_DIR/$stage/$::DESIGN_NAME.odb
    read_constraints $modes
    set_layers
}

proc save_stage {stage} {
    file mkdir $::RESULTS_DIR/$stage
    write_db $::RESULTS_DIR/$stage/$::DESIGN_NAME.odb
}

# Stage reports: latest paths at the slow corner, earliest at the fast one, a slack table for both,
# limits, area and clock latency.
proc report_stage {stage} {
    set reports $::RESULTS_DIR/$stage
    file mkdir $reports
    set scenes [lmap scene [sta::scenes] {$scene name}]
    set slow [lindex $::CORNERS 0]
    set fast [lindex $::CORNERS end]
    report_checks -path_delay max -scenes $slow -group_path_count $::REPORT_PATH_COUNT -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/$::DESIGN_NAME.paths.txt
    report_checks -path_delay min -scenes $fast -group_path_count $::REPORT_PATH_COUNT -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/$::DESIGN_NAME.hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::DESIGN_NAME.electrical.txt
    report_design_area > $reports/$::DESIGN_NAME.area.txt
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr cells
        }
    }
    set channel [open $reports/$::DESIGN_NAME.area.txt a]
    puts $channel "Cells without fill: $cells"
    close $channel
    file delete $reports/$::DESIGN_NAME.clocks.txt
    foreach scene $scenes {
        report_clock_latency -scenes $scene >> $reports/$::DESIGN_NAME.clocks.txt
        report_clock_skew -scenes $scene >> $reports/$::DESIGN_NAME.clocks.txt
    }

    set channel [open $reports/$::DESIGN_NAME.slack.txt w]
    puts $channel [format "%-11s %-6s %-16s %10s %12s %8s" scene check group wns_ns tns_ns failing]
    foreach scene $scenes {
        set_scene $scene
        foreach {check delay} {setup max hold min} {
            foreach group [sta::path_group_names] {
                if {$group eq "unconstrained"} {
                    continue
                }
                set worst [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] \
                    -group_path_count 1 -sort_by_slack]
                if {![llength $worst]} {
                    continue
                }
                set failing [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
                set tns 0.0
                foreach path $failing {
                    set tns [expr {$tns + [get_property $path slack]}]
                }
                set line [format "%-11s %-6s %-16s %10.3f %12.3f %8d" $scene $check [string map {" " _} $group] \
                    [get_property [lindex $worst 0] slack] $tns [llength $failing]]
                puts $channel $line
                puts "$stage $line"
            }
        }
    }
    close $channel
    set_scene $slow
    report_gate_enables $stage $slow
}

# Setup slack of every clock gate's enable at one scene, worst first. A gate's clock pin sees the
# edge ahead of the flop that launches its enable once the tree is built.
proc report_gate_enables {stage {scene ""}} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::CLOCK_GATE_MASTERS} {
            continue
        }
        set pin [get_pins [$inst getName]/$::CLOCK_GATE_ENABLE_PIN]
        set arguments [list -path_delay max -to $pin]
        if {$scene ne ""} {
            lappend arguments -scenes $scene
        }
        set paths [find_timing_paths {*}$arguments]
        if {![llength $paths]} {
            error "no setup check at the enable of clock gate [$inst getName]"
        }
        set startpoint [get_full_name [get_property [lindex $paths 0] startpoint]]
        lappend rows [list [get_property [lindex $paths 0] slack] [$inst getName] $startpoint]
    }
    set channel [open $::RESULTS_DIR/$stage/$::DESIGN_NAME.gate_enables.txt w]
    puts $channel [format "%-9s %-62s %s" slack_ns gate from]
    foreach row [lsort -real -index 0 $rows] {
        puts $channel [format "%9.3f %-62s %s" {*}$row]
    }
    close $channel
    if {[llength $rows]} {
        puts "$stage gate enables: [llength $rows] gates, worst setup slack [format %.3f [lindex [lsort -real -index 0 $rows] 0 0]] ns"
    }
}
