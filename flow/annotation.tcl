# Counts the drivers without parasitics, or with some only, as {unannotated partial open}. Output
# pins on no net, the open outputs of spare cells, have no wire to annotate and are counted apart.
proc parasitic_gaps {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated ""
    set partial ""
    set open 0
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set unannotated $count
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set partial $count
            set section partial
        } elseif {[regexp {^ (\S+)/([^/\s]+)$} $line -> name pin] && $section eq "unannotated"} {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "parasitic annotation report names an unknown pin $name/$pin"
            }
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                incr open
            }
        } elseif {[regexp {^ (\S+)$} $line] && $section eq "partial"} {
        } elseif {[string trim $line] ne ""} {
            error "parasitic annotation report not understood at: $line"
        }
    }
    if {$unannotated eq "" || $partial eq ""} {
        error "parasitic annotation report not understood: $annotation"
    }
    return [list [expr {$unannotated - $open}] $partial $open]
}
