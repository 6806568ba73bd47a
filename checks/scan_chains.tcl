proc fail {message} {
    puts stderr "scan_chains: $message"
    exit 1
}

if {$argc != 3} {
    fail "usage: tclsh checks/scan_chains.tcl CHAIN_FILE CHAIN_COUNT PLUSARG_FILE"
}
lassign $argv chain_file chain_count plusarg_file

if {![file exists $chain_file]} {
    fail "no chain list at $chain_file"
}
set channel [open $chain_file]
set lines [split [read $channel] \n]
close $channel

# Lockup latches pass their data within the cycle, so a chain's length in shift cycles is its count
# of flops.
set lengths {}
set number 0
foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^chain (\d+) flops (\d+) lockups (\d+) first \S+ last \S+$} $line -> chain flops lockups]} {
        if {[dict exists $lengths $chain]} {
            fail "$chain_file:$number: chain $chain is listed twice"
        }
        dict set lengths $chain $flops
    } elseif {![regexp {^[a-z_]+ \d+$} $line]} {
        fail "$chain_file:$number: line not understood: $line"
    }
}

set expected {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend expected $chain
}
if {[lsort -integer [dict keys $lengths]] ne $expected} {
    fail "$chain_file lists chains [lsort -integer [dict keys $lengths]], expected 0 to [expr {$chain_count - 1}]"
}

set channel [open $plusarg_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [dict get $lengths $chain]
    if {$length < 1} {
        fail "$chain_file: chain $chain has no flops"
    }
    puts $channel "+chain_length$chain=$length"
    puts "chain $chain  $length flops"
}
close $channel
