# libraries and sources for the synthesis and reference scripts, from the project root

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach memory $memories {
    lappend liberty_files $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

proc json_list {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> items]} { return {} }
    return [regexp -all -inline {[^",\s][^",]*[^",\s]|[^",\s]} $items]
}

# top, files, include folders and defines of design.json, else every file in rtl/
proc design_sources {} {
    set design [dict create top blff files [lsort [glob rtl/*.sv]] inc {} defines {}]
    if {![file exists design.json]} { return $design }
    set channel [open design.json r]
    set text [read $channel]
    close $channel
    # Nested objects (clocks, bench, flow) name files of their own, so only the top level is kept.
    set text [string range [string trim $text] 1 end-1]
    while {[regsub -all {\{[^{}]*\}} $text null text]} {}
    if {![regexp {"top"\s*:\s*"([^"]+)"} $text -> top]} { error "design.json: no top" }
    dict set design top $top
    dict set design files [json_list $text files]
    dict set design inc [json_list $text inc]
    dict set design defines [json_list $text defines]
    if {![llength [dict get $design files]]} { error "design.json: no files" }
    return $design
}

proc read_design {} {
    set design [design_sources]
    set options {}
    foreach folder [dict get $design inc] { lappend options -include $folder }
    foreach define [dict get $design defines] { lappend options -define $define }
    read_rtl -top [dict get $design top] {*}$options {*}[dict get $design files]
    return [dict get $design top]
}
