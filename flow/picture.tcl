source flow/settings.tcl

foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply nets are left out, since the straps would hide the cells.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
