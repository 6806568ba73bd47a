source flow/settings.tcl

foreach name {CHECK_DEF CHECK_CORNER CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set layout $::env(CHECK_DEF)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set signoff_parasitics [expr {[info exists ::env(CHECK_SPEF_DIRS)] ? $::env(CHECK_SPEF_DIRS) : ""}]

proc say {text} {
    puts $text
    puts $::report $text
}

file mkdir [file dirname $report_file]
set report [open $report_file w]

# corners, by the names that sign-off gives them
set corners {
    slow {cells slow_1p08V_125C memories slow_1p08V_125C}
    fast {cells fast_1p32V_m40C memories fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    error "unknown corner $corner, expected one of: [dict keys $corners]"
}
set cell_corner [dict get $corners $corner cells]
set memory_corner [dict get $corners $corner memories]

if {![file exists $layout]} {
    error "no layout at $layout"
}

# views
# The platform's cell views are those that sign-off times. Its memory views give the read data's
# capacitance limit in farads, so the kit's are read for the memories.
foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
    read_lef $lef
}
set libraries [list $PLATFORM_DIR/lib/sg13g2_stdcell_$cell_corner.lib]
foreach memory $MEMORY_MASTERS {
    lappend libraries $KIT_DIR/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        error "no timing view $library"
    }
    read_liberty $library
}
read_def $layout

# parasitics
# Sign-off's latest extraction is taken when it is newer than the layout. A routed layout without
# it is extracted here at nominal RC, and a placed one is only estimated, which no check accepts.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef ""
foreach folder $signoff_parasitics {
    set candidate $folder/$cell_corner.spef
    if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $layout]
            && ($spef eq "" || [file mtime $candidate] > [file mtime $spef])} {
        set spef $candidate
    }
}
if {$routed && $spef ne ""} {
    # Sign-off changes the divider where a flat name holds a slash, which no name here does.
    set channel [open $spef]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DIVIDER (\S)} $header -> divider] || $divider ne "/"} {
        error "$spef has no DIVIDER line of /"
    }
    read_spef $spef
    set parasitics "sign-off extraction, $spef"
} elseif {$routed} {
    set spef [file rootname $report_file].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $spef
    read_spef $spef
    set parasitics "own extraction at nominal RC, $spef"
} else {
    source $SETRC_FILE
    estimate_parasitics -placement
    set parasitics "estimated from placement, the layout has no wires"
}

source flow/annotation.tcl
lassign [parasitic_gaps] unannotated partial open_outputs
if {$routed && ($unannotated || $partial)} {
    error "$unannotated drivers without parasitics and $partial with some, from $spef"
}

# constraints
set ::clock_tree_built 1
read_sdc $SDC_FILE
