source flow/settings.tcl
# the layout whose views are written, the release's ECO database by default
set RESULTS_DIR $::env(VIEW_RESULTS)
set corner $::env(VIEW_CORNER)
set views $RESULTS_DIR/views

# Each corner is written in a session of its own, because with several corners loaded a model can
# take the slow clock-to-output at the fast corner too.
set clock_tree_built 1
read_libraries $corner
read_db $RESULTS_DIR/final/$DESIGN_NAME.odb
read_constraints [list func $RESULTS_DIR/views_work/${DESIGN_NAME}_func_model.sdc]
read_spef $views/${DESIGN_NAME}_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${DESIGN_NAME}_$corner $views/${DESIGN_NAME}_$corner.lib
