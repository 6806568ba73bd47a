# Release 1.3's clock trees, with each memory's clock pin on a leaf of its output registers or the
# nearest free ungated leaf, then each memory's clock pin moved one buffer up, onto the net that
# drives its leaf's buffer, and timing repaired again; saved again as this flow's clock tree stage.
# On the leaf, a memory was clocked 0.13 ns after the registers that drive its inputs at the fast
# corner, which took its inputs' hold to +0.05 ns against a hold time of 0.36 ns, and the read lost
# the same at the slow corner. One buffer earlier gives both back and costs the memory's input
# paths one buffer delay of their setup, which has about 0.5 ns to spare.
source_released flow/cts.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm $MEMORY_CLOCK_PIN]
    set leaf [$clock_pin getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $CTS_BUFFERS} {
        error "the clock of [$inst getName] is not driven by a clock buffer"
    }
    set parent [[[$driver getInst] findITerm $CLOCK_BUFFER_INPUT_PIN] getNet]
    set loads 0
    foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads >= $CLOCK_FANOUT} {
        error "the net above the leaf of [$inst getName], [$parent getName], has $loads loads already"
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "cts memory clock raised [$inst getName] [$leaf getName] -> [$parent getName] [expr {$loads + 1}]"
}
global_connect

set clock_tree_built 1
read_constraints $MODES
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN_CTS -max_buffer_percent $MAX_REPAIR_BUFFER_PERCENT
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $MAX_HOLD_BUFFER_PERCENT
detailed_placement -max_displacement $DETAIL_PLACEMENT_DISPLACEMENT
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
save_stage cts
