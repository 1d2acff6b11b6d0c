# ----------------------------------------------------------------------------
# layout_hooks.tcl  laypnr's own commands, called from the flow
# ----------------------------------------------------------------------------

# check_wiring finds opens, dead ends and rings by metal alone, which the
# router's own report leaves out.
proc hook_routed {} {
    set faults [check_wiring]
    if {$faults} {
        error "check_wiring: $faults wiring faults"
    }
    puts "Check: wiring has no opens, dead ends or rings"
}
