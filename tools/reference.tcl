# gatesyn tools/reference.tcl OUTPUT.v, run from the folder of the design's design.json

set output [lindex $argv 0]
source [file join [file dirname [info script]] design.tcl]
file mkdir [file dirname $output]

foreach file $liberty_files {
    read_liberty $file
}
read_design

# The scan outputs are tied low in the RTL and carry the chains in the layout, so the reference
# leaves them out and the check compares the functional outputs alone.
remove_ports scan_out
write_reference -findings [file rootname $output].findings $output
