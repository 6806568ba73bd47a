# A stage or check script of release 3.0 runs with release 1.3's settings and then release 3.0's
# whenever it reads flow/settings.tcl. Any other script is read as named.
set ::taps32_script $::env(TAPS32_SCRIPT)
rename source source_file

proc source {args} {
    set path [lindex $args end]
    if {$path eq "flow/settings.tcl"} {
        foreach file {flow/settings.tcl flow/taps32/settings.tcl} {
            puts "run.tcl reads $file"
            uplevel #0 [list source_file $file]
        }
        return
    }
    uplevel 1 [list source_file {*}$args]
}

# A stage script of release 2.1 that adds to release 1.3's script of its name reads it with
# source_released, which in release 3.0's sessions is release 1.3's script as released.
proc source_released {path} {
    puts "run.tcl reads $path"
    uplevel 1 [list source_file $path]
}

source $::taps32_script
