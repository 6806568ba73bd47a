source flow/settings.tcl
# the layout whose views are written, the release's ECO database by default
set RESULTS_DIR $::env(VIEW_RESULTS)
read_libraries
read_db $RESULTS_DIR/final/$DESIGN_NAME.odb

set views $RESULTS_DIR/views
file mkdir $views

# abstract
# Each layer that the block uses is blocked over the whole outline, TopMetal1 with its straps too,
# so the chip reaches the block only at its pins and crosses it on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef

# via resistance, as sign-off extracts with
set_tech_via_resistance

# nominal parasitics
# The platform's rules are nominal only. Sign-off takes max and min RC as the nominal capacitance
# times 1.12 and 0.88, and the corner files are scaled from this one in the same way.
extract_parasitics -ext_model_file $RCX_RULES
file mkdir $RESULTS_DIR/views_work
write_spef $RESULTS_DIR/views_work/${DESIGN_NAME}_nominal.spef

# pin order
# West and east pins are counted from the south end, north and south pins from the west end. The
# supply straps on TopMetal1 are listed as side top, by their x.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend pins [list top $x $name $direction [[$box getTechLayer] getName]]
            } elseif {[$box xMin] == [$die xMin]} {
                lappend pins [list west $y $name $direction [[$box getTechLayer] getName]]
            } elseif {[$box xMax] == [$die xMax]} {
                lappend pins [list east $y $name $direction [[$box getTechLayer] getName]]
            } elseif {[$box yMax] == [$die yMax]} {
                lappend pins [list north $x $name $direction [[$box getTechLayer] getName]]
            } elseif {[$box yMin] == [$die yMin]} {
                lappend pins [list south $x $name $direction [[$box getTechLayer] getName]]
            } else {
                error "pin $name does not touch the die edge"
            }
        }
    }
}

set channel [open $views/${DESIGN_NAME}_pins.txt w]
puts $channel [format "%-16s %-9s %-6s %-10s %12s %6s" pin direction side layer position_um order]
foreach side {west north east south top} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $side]] {
        lassign $pin side position name direction layer
        puts $channel [format "%-16s %-9s %-6s %-10s %12.3f %6d" $name $direction $side $layer $position [incr order]]
    }
}
close $channel
puts "views: [llength $pins] pin shapes, [llength [$block getBTerms]] pins"
