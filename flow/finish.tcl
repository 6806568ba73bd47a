source flow/settings.tcl
set clock_tree_built 1
load_stage route $CORNERS $MODES

source flow/decap.tcl
check_placement -verbose

# final database, DEF and netlist
# These are written ahead of extraction, which drops the router's patches.
save_stage final
set final $RESULTS_DIR/final
write_def $final/$DESIGN_NAME.def
write_verilog -remove_cells [concat $DECAP_CELLS $FILL_CELLS] $final/$DESIGN_NAME.v

# inputs of the GDS stream
set channel [open $final/$DESIGN_NAME.stream.txt w]
puts $channel "tech_file $KLAYOUT_TECH_FILE"
puts $channel "layer_map $KLAYOUT_LAYER_MAP"
puts $channel "lef_files [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS]"
puts $channel "cell_gds [list $SC_GDS {*}$ADDITIONAL_GDS]"
close $channel

# parasitics and final timing
set_tech_via_resistance
extract_parasitics -ext_model_file $RCX_RULES
write_spef $final/$DESIGN_NAME.spef
extract_parasitics -for_timing -ext_model_file $RCX_RULES
report_stage final
source flow/decap_report.tcl
