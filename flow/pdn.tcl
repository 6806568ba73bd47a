source flow/settings.tcl
load_stage scan_swap

set block [ord::get_db_block]

# supply connections
add_global_connection -net $POWER_NET -pin_pattern {^VDD$} -power
add_global_connection -net $POWER_NET -pin_pattern {^VDD!$}
add_global_connection -net $POWER_NET -pin_pattern {^VDDARRAY!$}
add_global_connection -net $GROUND_NET -pin_pattern {^VSS$} -ground
add_global_connection -net $GROUND_NET -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $STRAP_V_LAYER
add_pdn_stripe -grid core -layer $RAIL_LAYER -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $STRAP_H_LAYER -width $STRAP_H_WIDTH \
    -pitch $STRAP_H_PITCH -offset $STRAP_H_OFFSET
add_pdn_stripe -grid core -layer $STRAP_V_LAYER -width $STRAP_V_WIDTH \
    -pitch $STRAP_V_PITCH -offset $STRAP_V_OFFSET
# The rails run parallel to the Metal5 straps, so they join the grid through the vertical straps.
add_pdn_connect -grid core -layers [list $RAIL_LAYER $STRAP_V_LAYER]
add_pdn_connect -grid core -layers [list $STRAP_H_LAYER $STRAP_V_LAYER]

# memory grid
# The memories bring their supplies up on Metal4 only, so horizontal Metal5 straps are laid over
# each one to cross them and join the vertical straps above.
set memory_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $memory_masters} {
        lappend memory_masters [$master getName]
    }
}
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE \
    -halo [list $MACRO_GRID_HALO $MACRO_GRID_HALO $MACRO_GRID_HALO $MACRO_GRID_HALO]
add_pdn_stripe -grid memories -layer $STRAP_H_LAYER -width $MACRO_STRAP_WIDTH \
    -pitch $MACRO_STRAP_PITCH -offset $MACRO_STRAP_OFFSET
add_pdn_connect -grid memories -layers [list Metal4 $STRAP_H_LAYER]
add_pdn_connect -grid memories -layers [list $STRAP_H_LAYER $STRAP_V_LAYER]

pdngen

# Every supply pin must sit on a supply net, or the grid leaves the cell floating.
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "[llength $open_supplies] supply pins are unconnected: [lrange $open_supplies 0 9]"
}
check_power_grid -net $POWER_NET
check_power_grid -net $GROUND_NET

save_stage pdn
