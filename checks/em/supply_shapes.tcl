foreach name {EM_DB EM_SHAPES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
if {![file exists $::env(EM_DB)]} {
    error "no database at $::env(EM_DB)"
}
read_db $::env(EM_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(EM_SHAPES) w]

proc shape {net kind layer x0 y0 x1 y1 {cuts 0}} {
    puts $::out [format "%s %s %s %.4f %.4f %.4f %.4f %d" $net $kind $layer \
        [expr {$x0 / $::dbu}] [expr {$y0 / $::dbu}] [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}] $cuts]
}

# One line a shape, in um: net, kind, layer, box, cuts. A via is written once for its cut layer,
# with the bounding box of the whole via and the number of cuts it holds.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]

    # stripes, rails and vias
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                shape $name [string tolower [$box getWireShapeType]] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set cut_layer ""
            set cuts 0
            foreach part [$via getBoxes] {
                if {[[$part getTechLayer] getType] eq "CUT"} {
                    set cut_layer [[$part getTechLayer] getName]
                    incr cuts
                }
            }
            if {!$cuts} {
                error "via [$via getName] on $name has no cut"
            }
            shape $name via $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts
        }
    }

    # The solver turns the block pins into wires, so they are shapes of the grid too.
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                shape $name pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    # supply pins of cells and memories, which the solver meshes as well
    foreach iterm [$net getITerms] {
        set kind [expr {[[$iterm getInst] isBlock] ? "macro" : "cell"}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            shape $name $kind [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
}
close $out
puts "supply shapes written to $::env(EM_SHAPES)"
