# Release 1.3's spare groups, and one more group of the array's mix in each end of the corridor
# inside the memory rows, release 2.1's rule over every row. The settings name those two groups with
# a placeholder that flow/taps32/corridor_ends.tcl resolves on this placement. The released script
# then runs as it stands but for its first two lines, reading the settings and loading the
# placement, which are done here.
source flow/settings.tcl
load_stage place
source flow/taps32/corridor_ends.tcl
set SPARE_STRIPS [resolved_strips [ord::get_db_block] $SPARE_STRIPS]

set channel [open flow/spares.tcl r]
set text [read $channel]
close $channel
set opening "source flow/settings.tcl\nload_stage place\n"
if {[string first $opening $text] != 0} {
    error "flow/spares.tcl does not open with reading the settings and loading the placement"
}
puts "run.tcl reads flow/spares.tcl, after its first two lines"
uplevel #0 [string range $text [string length $opening] end]
