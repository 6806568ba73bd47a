# Release 2.0 runs the stage and check scripts of release 1.3, which stay as released, with its own
# settings and, where it has one, its own script of the same name. Every source of the settings or
# of a flow script goes through this redirect.
set ::compact_script $::env(COMPACT_SCRIPT)
rename source source_file

proc compact_script {path} {
    if {[regexp {^(flow|checks)/([a-z_]+\.tcl)$} $path -> folder name] && [file exists $folder/compact/$name]} {
        return $folder/compact/$name
    }
    return $path
}

proc source {args} {
    set path [lindex $args end]
    set options [lrange $args 0 end-1]
    if {$path eq "flow/settings.tcl" && ![info exists ::compact_settings_loading]} {
        set ::compact_settings_loading 1
        uplevel #0 [list source_file flow/settings.tcl]
        uplevel #0 [list source_file flow/compact/settings.tcl]
        unset ::compact_settings_loading
        return
    }
    set path [compact_script $path]
    uplevel 1 [list source_file {*}$options $path]
}

source [compact_script $::compact_script]
