# Release 2.1 runs release 2.0's flow with its own settings on top. A stage or check script
# flow/NAME.tcl or checks/NAME.tcl is taken from flow/fast/ or checks/fast/ where release 2.1 has
# its own, else from flow/compact/ or checks/compact/ where release 2.0 has one, else as released
# with release 1.3. A script of release 2.1 that adds to release 2.0's script of its name runs that
# one with source_released. The settings are release 1.3's, then release 2.0's, then release
# 2.1's. Every script and settings file that a session reads is printed with "run.tcl reads".
set ::fast_script $::env(FAST_SCRIPT)
rename source source_file

proc fast_script {path {releases {fast compact}}} {
    if {[regexp {^(flow|checks)/([a-z_]+\.tcl)$} $path -> folder name]} {
        foreach release $releases {
            if {[file exists $folder/$release/$name]} {
                return $folder/$release/$name
            }
        }
    }
    return $path
}

proc source {args} {
    set path [lindex $args end]
    set options [lrange $args 0 end-1]
    if {$path eq "flow/settings.tcl" && ![info exists ::fast_settings_loading]} {
        set ::fast_settings_loading 1
        foreach file {flow/settings.tcl flow/compact/settings.tcl flow/fast/settings.tcl} {
            puts "run.tcl reads $file"
            uplevel #0 [list source_file $file]
        }
        unset ::fast_settings_loading
        return
    }
    set path [fast_script $path]
    puts "run.tcl reads $path"
    uplevel 1 [list source_file {*}$options $path]
}

# release 2.0's script of a name, for a script of release 2.1 that adds to it
proc source_released {path} {
    set path [fast_script $path compact]
    puts "run.tcl reads $path"
    uplevel 1 [list source_file $path]
}

source [fast_script $::fast_script]
