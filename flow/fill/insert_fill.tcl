# Metal fill of the delivered GDS as fill shapes of the loaded database, for the extraction only.
# The fill table (PATH_CLASS_FILL) and the probe (PATH_CLASS_PROBE) come from flow/fill/fill.py.
set fill_block [ord::get_db_block]
set fill_tech [ord::get_db_tech]

proc probe_capacitance {net_name} {
    set spef $::RESULTS_DIR/fill_probe.spef
    extract_parasitics -ext_model_file $::RCX_RULES
    write_spef -nets [get_nets $net_name] $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    file delete $spef
    if {![regexp -line {^\*D_NET \S+ ([-+.0-9eE]+)} $text -> capacitance]} {
        error "insert_fill: no capacitance of $net_name in the probe's parasitics"
    }
    return $capacitance
}

# probe: a fill box beside a wire must add to the wire's capacitance, and the same box moved 3 um
# away must not
set channel [open $::env(PATH_CLASS_PROBE)]
lassign [split [string trim [read $channel]]] probe_net probe_layer x1 y1 x2 y2
close $channel
set layer [$fill_tech findLayer $probe_layer]
set_tech_via_resistance
set bare [probe_capacitance $probe_net]
set fill [odb::dbFill_create $fill_block 0 0 $layer $x1 $y1 $x2 $y2]
set beside [probe_capacitance $probe_net]
odb::dbFill_destroy $fill
set fill [odb::dbFill_create $fill_block 0 0 $layer $x1 [expr {$y1 + 3000}] $x2 [expr {$y2 + 3000}]]
set away [probe_capacitance $probe_net]
odb::dbFill_destroy $fill
puts [format "insert_fill: probe %s, %.4f fF bare, %.4f fF with fill beside it, %.4f fF with it 3 um away" \
    $probe_net [expr {$bare * 1000}] [expr {$beside * 1000}] [expr {$away * 1000}]]
if {$beside <= $bare * 1.0005 || abs($away - $bare) > abs($beside - $bare) / 10} {
    error "insert_fill: the extraction does not read fill shapes"
}

# fill
set channel [open $::env(PATH_CLASS_FILL)]
set count 0
set fill_layers {}
while {[gets $channel line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![dict exists $fill_layers $name]} {
        set layer [$fill_tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} { error "insert_fill: no layer $name" }
        dict set fill_layers $name $layer
    }
    odb::dbFill_create $fill_block 0 0 [dict get $fill_layers $name] $x1 $y1 $x2 $y2
    incr count
}
close $channel
if {$count == 0} {
    error "insert_fill: no fill shapes in $::env(PATH_CLASS_FILL)"
}
puts "insert_fill: $count fill shapes inserted"
