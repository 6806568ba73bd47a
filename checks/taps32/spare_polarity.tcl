# A copy of the final layout whose first spare flop takes its reset from above the nearest inverter
# of the reset tree, so that it would be held in reset. The spare check must fail on it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set pin [[$block findInst spare_0_0_flop0] findITerm RESET_B]
set net [$pin getNet]
set start [$net getName]
for {set level 0} {$level < 64} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    set net [[$driver findITerm A] getNet]
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
        break
    }
}
if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    error "no inverter above the reset of spare_0_0_flop0"
}
$pin disconnect
$pin connect $net
puts "spare_0_0_flop0 reset moved from $start above inverter [$driver getName] to [$net getName]"
write_def $::env(FAULT_DEF)
