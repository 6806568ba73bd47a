source flow/settings.tcl
set clock_tree_built 1
set stage $::env(FILL_STAGE)
set output $::env(FILL_OUTPUT)
load_stage $stage

if {[info exists ::env(DECAP_FRAGMENT)]} {
    source $::env(DECAP_FRAGMENT)
} else {
    filler_placement $::env(FILL_MASTERS)
    global_connect
}
check_placement -verbose

set final $RESULTS_DIR/$output
file mkdir $final
write_db $final/$DESIGN_NAME.odb
write_def $final/$DESIGN_NAME.def

set channel [open $final/$DESIGN_NAME.stream.txt w]
puts $channel "tech_file $KLAYOUT_TECH_FILE"
puts $channel "layer_map $KLAYOUT_LAYER_MAP"
puts $channel "lef_files [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS]"
puts $channel "cell_gds [list $SC_GDS {*}$ADDITIONAL_GDS]"
close $channel
