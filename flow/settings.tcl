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
foreach memory $MEMORY_MASTERS {
    set lef $PLATFORM_DIR/lef/$memory.lef
    if {![file exists $lef]} {
        set lef $KIT_DIR/sg13g2_sram/lef/$memory.lef
    }
    lappend ADDITIONAL_LEFS $lef
    lappend SLOW_LIB_FILES $KIT_DIR/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
set SETRC_FILE $PLATFORM_DIR/setRC.tcl
set PLACE_SITE CoreSite
set TIEHI_CELL_AND_PORT {sg13g2_tiehi L_HI}
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# inputs and results
set NETLIST build/synth/blff.v
set SDC_FILE constraints/blff_func.sdc
set RESULTS_DIR build

# floorplan
set CORE_UTILIZATION 46
set CORE_ASPECT_RATIO 1.6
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
set SYNC_FIRST_STAGE_PATTERNS {*stage1_q*}
set SCAN_ENABLE_BUFFER sg13g2_buf_4
set SCAN_ENABLE_FANOUT 8
set SCAN_BAND_HEIGHT 20

# placement
set PLACE_DENSITY 0.60
set PIN_REGISTER_FENCES {mon_in mon_out}
set PIN_REGISTER_FENCE_DENSITY 0.4
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
set SETUP_SLACK_MARGIN 0.0
set MAX_REPAIR_BUFFER_PERCENT 20
set DETAIL_PLACEMENT_DISPLACEMENT 0
set REPORT_PATH_COUNT 20

proc read_libraries {} {
    foreach lef [list $::TECH_LEF $::SC_LEF {*}$::ADDITIONAL_LEFS] {
        read_lef $lef
    }
    foreach lib $::SLOW_LIB_FILES {
        read_liberty $lib
    }
}

# A constraint that matches nothing only warns in the timer, so the flow stops on it here.
proc read_constraints {} {
    tee -variable sdc_log -quiet [list read_sdc $::SDC_FILE]
    set misses [regexp -all -line -inline {^.*(?:not found|matched no|no objects|ignored).*$} $sdc_log]
    if {[llength $misses]} {
        error "constraints match nothing: [join $misses {; }]"
    }
    source $::SETRC_FILE
    set_dont_use $::DONT_USE_CELLS
}

proc set_layers {} {
    set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
        -clock $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

proc load_stage {stage} {
    read_libraries
    read_db $::RESULTS_DIR/$stage/$::DESIGN_NAME.odb
    read_constraints
    set_layers
}

proc save_stage {stage} {
    file mkdir $::RESULTS_DIR/$stage
    write_db $::RESULTS_DIR/$stage/$::DESIGN_NAME.odb
}
