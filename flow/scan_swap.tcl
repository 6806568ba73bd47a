source flow/settings.tcl
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Each flop is rebuilt on its scan twin under the same name, because the twin has two more pins
# and the database swaps masters only between cells with equal pins. The scan pins stay open until
# the chains are stitched by location.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $SCAN_FLOP_MAP $master_name]} {
        continue
    }
    set scan_name [dict get $SCAN_FLOP_MAP $master_name]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan flop $scan_name in the libraries"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$scan_name has no pin $pin for $name"
        }
        $iterm connect $net
    }
    dict incr swapped $master_name
}

if {![dict size $swapped]} {
    error "no flop was swapped for a scan flop"
}
foreach {master_name count} $swapped {
    puts "scan_swap $master_name $count"
}

save_stage scan_swap
