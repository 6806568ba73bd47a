source flow/settings.tcl

foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $RESULTS_DIR/place/$DESIGN_NAME.def

# The supply nets are left out, since the straps would hide the cells.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $RESULTS_DIR/place/${DESIGN_NAME}_placed.png
