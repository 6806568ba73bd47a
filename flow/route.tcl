source flow/settings.tcl
set clock_tree_built 1
load_stage route_global $CORNERS $MODES

set reports $RESULTS_DIR/route
file mkdir $reports

detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -via_in_pin_bottom_layer $DRT_VIA_IN_PIN_BOTTOM -via_in_pin_top_layer $DRT_VIA_IN_PIN_TOP \
    -droute_end_iter $DRT_END_ITERATION -output_drc $reports/$DESIGN_NAME.drc.rpt -verbose 1

check_antennas -report_file $reports/$DESIGN_NAME.antenna.txt

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $RCX_RULES
report_stage route
save_stage route
