source flow/settings.tcl
set clock_tree_built 1
load_stage route_global $CORNERS $MODES

set stage $::env(ROUTE_OUTPUT)
set reports $RESULTS_DIR/$stage
file mkdir $reports

if {[info exists ::env(DECAP_FRAGMENT)]} {
    source $::env(DECAP_FRAGMENT)
} else {
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}
check_placement -verbose

detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -via_in_pin_bottom_layer $DRT_VIA_IN_PIN_BOTTOM -via_in_pin_top_layer $DRT_VIA_IN_PIN_TOP \
    -droute_end_iter $DRT_END_ITERATION -output_drc $reports/$DESIGN_NAME.drc.rpt -verbose 1

check_antennas -report_file $reports/$DESIGN_NAME.antenna.txt

extract_parasitics -for_timing -ext_model_file $RCX_RULES
report_stage $stage
save_stage $stage
